# sim-full-r8: the release set on the reply repair

`make -k -j3 sim-full` into a fresh build folder, on the tree of commit 5b36040, whose RTL is that of commit 1a263c6 (the reply repair, with the transmit framer fixes of c4ed098). It ran beside place-and-route jobs and took about two hours. Every reply was checked against the model by `model/check.py`, with the 2,000 ns limit for every request that no reset or retrain window crossed.

## Result

All eleven scenarios pass, l2-long-retrains included, which failed under the rewind rule (run `sim-full-r7`, 64 replies over 2,000 ns).

| Scenario | Rate (M/s) | Latency max / p99 (ns) | Peak outstanding | `check.py` |
|---|---|---|---|---|
| l2-uniform | 120.00 | 1,740 / 1,105 | 144 | PASS |
| l2-zipf | 120.00 | 1,760 / 1,097 | 144 | PASS |
| flow-uniform | 75.00 | 1,733 / 1,081 | 97 | PASS |
| flow-zipf | 75.00 | 1,741 / 1,081 | 100 | PASS |
| l2-hot1 | 120.00 | 1,133 / 1,072 | 140 | PASS |
| flow-hot1 | 75.00 | 1,059 / 1,059 | 82 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 1,137 / 1,072 | 84 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 1,137 / 1,072 | 84 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 2,015 / 1,982 | 144 | PASS, no latency limit |
| l2-long-retrains | 117.72 | 46,462 / 1,092 | 144 | PASS |
| flow-long-retrains | 74.10 | 46,307 / 1,083 | 144 | PASS |

The maximum of each long-retrains scenario belongs to requests in flight across a window, which wait for the lane recalibration. In l2-long-retrains the host took 100 reply frames ahead of a gap and saw 42 naks for its 40 bad request frames:

```
link: 99671 request frames, 306 resent, 42 naks and 0 timeouts seen, 40 injected
link: 49808 reply frames, 4378 idle, 100 out of sequence, 40 replays, 40 injected, 2 retrains
link: 100 reply frames taken ahead of a gap, 0 second error replies discarded
```

## Not covered

The set's random CRC errors never fall on two neighbouring reply frames, nor on a reply frame and a request frame close together, so it says nothing about the cases that the review of the reply repair found over 2,000 ns. The release set was not run on the netlist, and this RTL predates the separate core reset copies of run `pnr-r13`.
