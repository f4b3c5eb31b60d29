# link-repair-tests: tests of the reply repair

The reply repair resends the frames that a host nak names instead of rewinding. It is now tested at two levels: five full-rate scenarios in `tests/cases/resets.list`, and a `+repair` mode of the transmit framer testbench (`tb/unit/link/run_exchange.sh`) with seven cases. All runs below are on the RTL of commit 34c38dc, which this branch does not change. Four of the scenarios and two of the framer cases fail there. They stay in `make test` and will pass only once the repair is fixed.

## Top-level scenarios

The lost frames are placed with `--reply-crc-error-frames` and `--crc-error-frames`. The figures are from `make -k -j3 sim-ci sim-resets link-exchange`, which took 5 min 27 s of wall time on three cores.

| Scenario | Frames lost | Worst latency | Replies over 2,000 ns | Result |
|---|---|---|---|---|
| l2-reply-crc-pair | replies 100 and 101 | 2,044 ns | 9 | fail |
| flow-reply-crc-pair | replies 60 and 61 | 2,043 ns | 6 | fail |
| l2-reply-crc-nak-lost | reply 100, request 206 | 6,044 ns | 144 | fail |
| flow-reply-crc-nak-lost | reply 60, request 126 | 6,044 ns | 100 | fail |
| l2-reply-crc-three-beyond | replies 100 to 102 | 2,210 ns | not judged | pass |

```
l2-reply-crc-pair       FAIL 9 replies exceed 2000 ns, worst 2044.0 ns
l2-reply-crc-pair       link: 238 reply frames, 2899 idle, 4 out of sequence, 3 replays, 2 injected, 0 retrains
l2-reply-crc-nak-lost   FAIL 144 replies exceed 2000 ns, worst 6044.0 ns
l2-reply-crc-nak-lost   link: 458 request frames, 15 resent, 0 naks and 1 timeouts seen, 1 injected
flow-reply-crc-nak-lost link: 445 request frames, 16 resent, 0 naks and 1 timeouts seen, 1 injected
```

Two reply frames lost in a row are within the fault budget of two bad frames per direction, yet the host saw three repaired frames for the two it lost. Read from the RTL, the host's first nak repairs the first frame, and its second nak names both frames from an acknowledgement that has not moved yet, so the run starts again at the frame already repaired, and the yield rule puts a new frame before the second lost one.

With a reply frame and a request frame lost close together, the device's nak for the request frame never reached the host (0 naks seen), and the request frames were resent only by the host's replay timeout after 512 word cycles. The device sets nak in one header only, and a repaired frame is rebuilt with the nak of its own time. Which header carried the lost nak was not traced.

Three reply frames in a row lie outside the fault budget. The scenario's name ends in `beyond`, so `tb/tb.mk` runs the model check without the latency bound, and every other check still applies. With the bound, the same arguments gave 29 replies over 2,000 ns in the sweep below.

The frames were chosen by sweeps on scratch folders, with the same images and checks, before the scenarios were listed:

| Sweep | Frames tried | Worst latency |
|---|---|---|
| L2 seed 451, reply pairs | 60, 100, 130, 170 | 2,043 to 2,044 ns at every position |
| flow seed 452, reply pairs | 40, 60, 100, 130 | 2,043 to 2,044 ns at every position |
| L2 seed 501, reply 100, request k | 196 to 212 | 6,044 ns at 206, 5,960 ns at 207, 2,060 to 2,143 ns at 196 to 200, at most 1,644 ns elsewhere |
| flow seed 453, reply 60, request k | 100 to 134 | 6,044 ns at 126, 5,960 ns at 127, 3,143 ns at 133 (two naks seen), 2,060 to 2,143 ns at 114 to 120, at most 1,644 ns elsewhere |
| L2 seed 454, three replies in a row | 60, 100 | 2,293 and 2,210 ns |

## Transmit framer testbench

The `+repair` mode drives the framer's note queue as a host would, with ACK notes that carry a nak and the gap in `tags[2:0]`, and counts the frames that start, per number. A named frame that is still unacknowledged when its turn comes must be repaired exactly once per nak, a named frame acknowledged meanwhile at most once, and no other frame at all. Every repair must carry a number that is unacknowledged in the cycle it starts, judged with that cycle's base and outstanding count. `+repair=NAME` runs one case alone.

| Case | Stimulus | Result on 34c38dc |
|---|---|---|
| gap | 32 naks naming 1 to 8 frames, from the base or two frames above it, half with new replies offered during the run | pass |
| during | acknowledgements that follow the run and cover only frames already repaired | pass |
| ahead | an acknowledgement of 1 or 2 of 3 named frames applied before the run starts, or of frames not yet repaired just after the run's first frame | fail, 12 named frames never repaired |
| whole | the whole gap acknowledged 0 to 27 cycles after the nak while a new frame leaves | fail, one repair of an acknowledged frame |
| idle | naks with nothing outstanding, a nak that acknowledges every frame, then a nak repaired as usual | pass |
| timeout | a nak 0 to 50 cycles into the rewind after the replay timeout, where each named frame must leave again | pass |
| retrain | a run cut by a retrain, a nak in the exchange's own acknowledgement, then a nak of the new epoch | pass |

```
framer_repair: ahead: frame 57 repaired 0 times, expected 1 to 1
framer_repair: case ahead FAILED with 12 faults
framer_repair: repair of frame 168 starts with base 171 and 1 outstanding
framer_repair: whole: 18 offsets with no repair, 10 with repairs before the acknowledgement
framer_repair: FAILED: ahead whole
```

In `ahead` an acknowledgement that passes `repair_seq` makes `repair_live` false, and the framer drops the whole run although later named frames are unacknowledged. In `whole` the live flag is a cycle old, so a repair that starts in the cycle after the acknowledgement is applied carries an acknowledged number. The framer's own assertion compares with the base of the cycle before and does not fire. The three earlier modes of `make link-exchange` pass as before.

## Planted faults

Each row of `tb/unit/link/mutants.py` below is planted in `le_link_tx_framer.sv` in its own copy of the tree and judged by one case that passes on 34c38dc. Row `transmit_ignores_nak` aimed at the rewind on nak, a line gone since commit 8f4a66f, and now ties off the nak instead. All five were caught.

| Row | Fault | Case | First message |
|---|---|---|---|
| transmit_ignores_nak | `nak_taken` held low | gap | frame 0 repaired 0 times, expected 1 to 1 |
| repair_not_oldest | run starts one frame above the oldest named | gap | frame 1 repaired 1 times, expected 0 to 0 |
| repair_run_stops | run ends after its first frame | gap | frame 3 repaired 0 times, expected 1 to 1 |
| repair_run_short | run one frame shorter than the gap | gap | frame 1 repaired 1 times, expected 0 to 0 |
| repair_cancelled_by_ack | any acknowledgement cancels the run | during | frame 1 not repaired within 1000 cycles |

## Other targets and CI time

In the same run `make sim-ci` passed, with every planted testbench fault failing as it must, and `make sim-resets` passed 37 of its 41 scenarios, the four failures being those above. `make pytest` passed (202 tests). On one core the five scenarios take 35 s of simulation, 7 s of model checks and about 6 s of generation, about 16 s of wall time at `-j3`. The `+repair` mode runs in under a second once the framer testbench is built.

## Not checked

- The causes above are read from the RTL and the host's counts. No waveform was traced for the scenarios.
- A lost repair frame, the host's repeat nak after 96 word cycles, a second nak while a run is under way and a transmit reset during a run are not among the framer cases.
- The framer cases judge frame starts inside the framer, not the words on the lanes, so the nak bit of a repaired frame's header is not checked.
- The receive framer's gap field and its note merge are not tested by these cases.
- The planted faults run by hand, outside `make test`. Their lines are those of commit 34c38dc, and a rewrite of the repair logic will leave them as "fault text not found" until they are moved.
- The flow sweep's 3,143 ns at request frame 133 was not traced and is not a scenario.
- The release set and l2-long-retrains were not run.

## On the reworked repair

After the rework of run `link-repair` was merged with these tests, `make sim-resets` and `make link-exchange` were run on the merged tree. 40 of the 41 scenarios of `tests/cases/resets.list` pass, and flow-crc-burst-reply fails as its entry in `tests/cases/resets.known` states (3 replies at 2,043 ns). The four scenarios pass, l2-reply-crc-pair and flow-reply-crc-pair at 1,710 ns and l2-reply-crc-nak-lost and flow-reply-crc-nak-lost at 1,810 ns, and l2-reply-crc-three-beyond reaches 2,044 ns with no limit. The `+repair` cases `ahead` and `whole` pass.

The `gap` case failed in 10 of its 32 trials with a replay timeout during the run, every time in a trial whose nak carried no new acknowledgement. The rework no longer restarts the replay timer on a nak, as the specification now states (a timeout after 512 word cycles with no new acknowledgement), so the case's check was wrong for that rule. It now counts a timeout as a fault only within 512 cycles of the last new acknowledgement, and it passes. With the timer's restart on an acknowledgement taken out of a scratch copy of the framer, the case fails with that message. The planted faults of `tb/unit/link/mutants.py` for the repair were moved to the reworked lines, and all five were caught again.
