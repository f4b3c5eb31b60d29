# review-repair-rework: independent review of the reworked reply repair

The reply repair as merged after run `link-repair` (RTL and documents of commit 76081ae) was read by a reviewer who had no part in it, with the specification's link sections, the interface document's host contract, both framers, the testbench host and the transmit framer testbench. Faults were to be shown by simulation or, where marked, by a cycle trace.

## Findings

| Finding | Severity | Case | Fix |
|---|---|---|---|
| F1. The two newest reply frames lost: the repair of the first closes the host's gap and the second waits for the 512-cycle replay timeout | medium, 2 us bound inside the fault budget | `--variant l2 --seed 451 --lookups 4800 --reply-crc-error-frames 239,240`: latency max 5,943 ns, 10 replies over 2 us | an idle frame numbered 1 to 15 ahead of the expected one opens the gap while nothing is held; with it the case reaches 1,759 ns |
| F2. The latency table of the reply repair gives single-run figures, not bounds | low, document | one lost frame 1,749 ns against 1,543 in the table (100 ppm), a lost repair 2,582 ns against 2,210 | derive worst cases from the rules |
| F3. The specification says frames repaired within the last 64 cycles are skipped; the RTL and the interface document skip every named frame up to the last repaired one while that one's hold runs, and the hold includes the 64th cycle | low, document | unit case: a frame whose repair started 68 to 92 cycles before was not repaired again | reword the specification |
| F4. With `ack_lag` the testbench host counts `gap` from the expected frame but sends a lagged `ack` | low, testbench | latent: under last-in first-out tag reuse `--ack-lag 8` gives the same traces as no lag | send `ack = expected - 1` while a gap is open |
| F5. The testbench host does not record the `ack` and epoch of a request `nak` that arrives with nothing outstanding | low, testbench, cycle trace only | a repeated `nak` later rewinds it once more | record the key in every case |
| F6. model/check.py demands a replay whenever reply frames were corrupted, and a repair that arrives in order is not counted as one | low, test | the F1 case with the host fixed fails on this check | count repairs |
| F7. The protocol models document says the specification makes the host set `nak` for a duplicate reply frame | low, document | neither document says so | reword |

Worked through with no fault shown: the run's resume distance with a repair starting in the compare cycle, the two blocked cycles after an acknowledgement, the live flag's view of the new base, runs shortened by acknowledgements of 1 to 16 frames, a stale `repair_seq` at the 8-bit wrap, the exchange and the timeout clearing the run, a `nak` before the exchange, notes held through a transmit reset, and the receive framer's replacement of a waiting ACK note and its repeat interval. About 175 top-level runs of the L2 image passed apart from the cases above, among them sequence wrap, non-adjacent losses, bursts of 9 to 16 lost frames, a gap open across each link and core reset, 40 and 60 random reply losses, and 130 single, paired and lost-repair cases over -100 to 100 ppm and 0 or 8,000 ps of skew. Every one had as many repairs as lost frames and no replay timeout.

```
DBG 66883125 host rx data seq=239 expected=239 held_now=0 lost_above=1
DBG 71317500 dev timeout
DBG 71334167 dev start kind=2 seq=240 base=240 out=1
summary: 4800 replies, 120.000 M/s, latency max 5943 ns p99 1126 ns
```

## Not covered

The tag map, the transmit and receive fabric and the note queue's crossing were not read, nor the Murphi model. The flow image, the reset and release sets and the link unit testbench's cases other than `+repair` were not run. The request-side rewind was not reviewed. One run with 20 lost request frames had three of them within a few frames, which left the host to its request timeout and a request at 6.3 us, outside the fault budget and not examined further. The claim that a `nak` leaving nothing outstanding costs at most an idle frame was not reproduced, and by trace a frame started a cycle before the `nak` is applied is repaired once, which costs one reply frame.
