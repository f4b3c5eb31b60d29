# link-host-rules: the host's reply gap, ack and nak rules

When the two newest reply frames sent were both lost, the host named only the first, because nothing was held ahead of it. Its repair then arrives in order with nothing held, which closed the gap, and the second frame waited for the device's 512-cycle replay timeout. The idle frames the device sent next were numbered past the lost frame and showed the loss, but an idle frame could only close a gap. The host now opens the gap at the expected frame when an idle frame numbered 1 to 15 ahead of it arrives with nothing held. This is sound because an idle frame carries the transmit framer's send pointer, so every frame numbered below it has left before it. Until the exchange after a retrain, the send pointer waits at the base, and the exchange numbers on from the host's acknowledgement, so an idle frame is never ahead of frames that have not been sent. The rule is given in the interface document and in the specification's reply repair section. The RTL is unchanged.

Two scenarios were added to `tests/cases/resets.list`: `l2-reply-crc-newest-two` (seed 451) and `flow-reply-crc-newest-two` (seed 452), each losing reply frames 239 and 240. Without faults both seeds send 241 reply data frames (numbers 0 to 240), so these are the last two. The replies that waited longest are lookups 4797 to 4799, the last of the run, sent at 65,608 ns:

```
old host  4797 11 1 0000000 65608 71551 66149      FAIL 10 replies exceed 2000 ns, worst 5943.0 ns
new host  4797 11 1 0000000 65608 67368 66149      PASS, latency max ns: 1760.0
new host  link: 0 reply frames taken ahead of a gap, 2 in order into a gap, 0 second error replies discarded
new host  counter 35 resent             2
```

Three smaller host changes were made with it. While a gap is open, every request header now acknowledges all frames received in order, because `gap` counts from the header's `ack`, and `--ack-lag` used to lower only the `ack`. The lag itself hardly ever applies: in `l2-ack-late-treset` with `--ack-lag 8`, none of the 477 request data headers lagged, measured with a counter added to a scratch build of the testbench and not committed. A reused tag holds the acknowledgement at the frame that freed it, and under last-in first-out reuse that is nearly always the newest frame. The scenario stays listed with a comment saying so. The host also spends the (ack, epoch) key of a device `nak` when nothing is outstanding, as the interface requires. Finally, the summary's `replays_seen` now counts only reply frames received again, out of order or in order into an open gap, rather than also counting the host's own request rewinds. The check in `model/check.py` for corrupted reply frames without a replay therefore applies to the reply direction alone. It no longer fails falsely on repairs that arrive in order, which the new scenarios report as `crc errors injected / replays seen: 2 / 2`. It still fails on a doctored copy of the new log with `replays_seen 0`, and the new test `test_reply_frame_received_again` covers both outcomes.

The specification's hold rule was reworded to match the RTL. `repair_recent` is high for the 64 cycles after the cycle in which a repair starts, so a nak applied 1 to 64 cycles after the last repair's start is under the hold. Under the hold, every named frame below `repair_seq` is skipped. The interface document said "less than 64" and now says "at most 64". The protocol model description no longer claims that the specification sets nak for a duplicate reply frame.

| Scenario | Frames lost | Worst latency before | After | Result after |
|---|---|---|---|---|
| l2-reply-crc-newest-two | replies 239, 240 | 5,943 ns (10 over 2 us) | 1,760 ns | pass |
| flow-reply-crc-newest-two | replies 239, 240 | 5,943 ns (6 over 2 us) | 1,760 ns | pass |
| l2-reply-crc-pair | replies 100, 101 | 1,710 ns | 1,710 ns | pass |
| flow-reply-crc-pair | replies 60, 61 | 1,710 ns | 1,710 ns | pass |
| l2-reply-crc-nak-lost | reply 100, request 206 | 1,810 ns | 1,810 ns | pass |
| flow-reply-crc-nak-lost | reply 60, request 126 | 1,810 ns | 1,810 ns | pass |
| l2-reply-crc-three-beyond | replies 100 to 102 | 2,044 ns | 2,044 ns | pass, not bounded |
| l2-crc-burst-reply | burst of 8 from 60 | 1,318 ns | 1,318 ns | pass |
| flow-crc-burst-reply | burst of 8 from 60 | 2,043 ns (3 over 2 us) | 2,043 ns (3 over 2 us) | listed known failure |
| l2-treset-note-ack | reply 80, transmit reset | 1,451 ns | 1,451 ns | pass |

Before is the testbench of commit 381cf7a, after is this change, both on the same RTL. Worst latencies exclude requests in flight across a reset or retrain window, which the 2 us bound does not cover. Outside the listed set, 12 L2 reply-loss scenarios were run on both hosts: one or two lost among the last four frames, pairs 2 and 5 apart, losses at the sequence wrap, a reply loss with two request losses, 40 and 60 random reply losses, and a gap across a transmit reset. Every one gave the same worst latency and the same device resend count (counter 0x35) on both hosts, from 1,444 to 6,327 ns. The two over 2 us (four frames at the wrap, 2,293 ns, and 40 reply with 20 request losses, 6,327 ns) lie outside the fault budget and were so before. `make link-exchange lint sim-ci sim-resets pytest docs` passed on the last commit of the change: the seven framer repair cases, both lint images, the 7 CI and netlist scenarios with the stand-in's planted faults, 42 of the 43 reset scenarios with `flow-crc-burst-reply` failing as listed in `tests/cases/resets.known` (still 2,043 ns), 205 model tests and the document check.

Not checked: the protocol model's host was not given the idle rule, and the model was not run. The nak key spent with nothing outstanding was not reached in any simulation that was traced, and a header that acknowledges in full during a gap under `--ack-lag` is reached only if a header lags at all, which none did. `make tb-lint` fails with five width warnings, the same five as before this change, and was not part of the run.
