# sim-full-r9: the release set on the routed RTL

`make -k -j6 sim-full` into a fresh build folder, on a checkout of commit 667e97a, whose RTL and testbench are those of commit 4d58297, the RTL of the routes of run `pnr-r14`. It ran beside other simulations and took about an hour. Every reply was checked against the model by `model/check.py`, with the 2,000 ns limit for every request that no reset or retrain window crossed.

All eleven scenarios pass, with figures equal to those of run `sim-full-r8` to the nanosecond. The core reset's device-flop copies, the only RTL change between the two runs, release in the same cycle as the inferred copies did.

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
| l2-long-retrains | 117.72 | 46,461 / 1,092 | 144 | PASS |
| flow-long-retrains | 74.10 | 46,307 / 1,083 | 144 | PASS |

The maximum of each long-retrains scenario belongs to requests in flight across a window. Those requests were answered with an error, 256 of them in l2-long-retrains and 174 in flow-long-retrains.

The reply repair's rework, merged after this commit, has not been run through the release set.

## On the reworked repair

The same target ran again with `-j5` on a checkout of commit d6e2fa6, which holds the reply repair's rework (run `link-repair`), into a fresh build folder. All eleven scenarios pass again, and every figure of the table above and the long L2 run's link counts (42 naks, 100 reply frames out of sequence, 40 replays) are the same. The set's scattered CRC errors never put two faults on one repair, so the rework's changes to runs, held naks and the repair hold are not reached by these scenarios.
