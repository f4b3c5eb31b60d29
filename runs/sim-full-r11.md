# sim-full-r11: the release set on the release RTL

`make -j5 sim-full` into a fresh build folder, on a clone of commit 751fbf6, whose RTL is that of the release routes of run `pnr-r17` (commit beaaf0e). It ran beside the eight routes of `pnr-r17`, a second reference route and CI, and took about 100 minutes. Every reply was checked against the model by `model/check.py`, with the 2,000 ns limit for every request that no reset or retrain window crossed.

All twelve scenarios pass. The set has one scenario more than run `sim-full-r10`, l2-hot2-mixed, the full L2 rate with 72 of the 120 M/s in one bank (run `review-queues`).

| Scenario | Rate (M/s) | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|
| l2-uniform | 120.00 | 1,741 / 1,104 | PASS |
| l2-zipf | 120.00 | 1,760 / 1,097 | PASS |
| flow-uniform | 75.00 | 1,733 / 1,081 | PASS |
| flow-zipf | 75.00 | 1,741 / 1,081 | PASS |
| l2-hot1 | 120.00 | 1,133 / 1,072 | PASS |
| flow-hot1 | 75.00 | 1,060 / 1,059 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 1,137 / 1,072 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 1,137 / 1,072 | PASS |
| l2-hot2-mixed (72 of 120 M/s in one bank) | 120.01 | 1,474 / 1,300 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 2,016 / 1,982 | PASS, no latency limit |
| l2-long-retrains | 117.72 | 46,512 / 1,145 | PASS |
| flow-long-retrains | 74.10 | 46,324 / 1,084 | PASS |

The figures of the eleven scenarios of run `sim-full-r10` are within 50 ns of it, most within the nanosecond of rounding. The maximum of each long-retrains scenario belongs to requests in flight across a window, answered with an error. Each repair frame now leaves twice, so the long L2 run shows 80 replays for its 40 injected reply errors, against 40 in run `sim-full-r10`:

```
link: 99578 request frames, 318 resent, 43 naks and 0 timeouts seen, 40 injected
link: 49763 reply frames, 4426 idle, 139 out of sequence, 80 replays, 40 injected, 2 retrains
link: 3 host retrains, 0 after bad frame bursts, 0 realignments inside windows
```

## Not run

The set was not run with the coverage build, and no scenario of it injects a lost repair or a request frame lost with its replies' frame; those are in the reset set.
