# sim-full-r10: the release set with the host's burst and gap rules

`make -k -j6 sim-full` into a fresh build folder, on a checkout of commit a0f8675. Its RTL is that of commit d6e2fa6, the RTL of the routes of run `pnr-r16`, and its testbench host follows the burst rule of run `link-burst` and the idle-frame gap rule and header changes of run `link-host-rules`, with the replay check that leaves out the frames a retraining burst took. It ran beside CI, place-and-route and out-of-context runs and took about 80 minutes. Every reply was checked against the model by `model/check.py`, with the 2,000 ns limit for every request that no reset or retrain window crossed.

All eleven scenarios pass. Every figure equals that of run `sim-full-r9` within the nanosecond of rounding.

| Scenario | Rate (M/s) | Latency max / p99 (ns) | Peak outstanding | `check.py` |
|---|---|---|---|---|
| l2-uniform | 120.00 | 1,741 / 1,105 | 144 | PASS |
| l2-zipf | 120.00 | 1,760 / 1,097 | 144 | PASS |
| flow-uniform | 75.00 | 1,733 / 1,081 | 97 | PASS |
| flow-zipf | 75.00 | 1,741 / 1,081 | 100 | PASS |
| l2-hot1 | 120.00 | 1,133 / 1,072 | 140 | PASS |
| flow-hot1 | 75.00 | 1,060 / 1,059 | 82 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 1,137 / 1,072 | 84 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 1,137 / 1,072 | 84 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 2,016 / 1,982 | 144 | PASS, no latency limit |
| l2-long-retrains | 117.72 | 46,462 / 1,092 | 144 | PASS |
| flow-long-retrains | 74.10 | 46,308 / 1,083 | 144 | PASS |

The maximum of each long-retrains scenario belongs to requests in flight across a window, answered with an error, 256 of them in l2-long-retrains and 174 in flow-long-retrains. The long L2 run's link counts are those of run `sim-full-r9`:

```
link: 99671 request frames, 306 resent, 42 naks and 0 timeouts seen, 40 injected
link: 49808 reply frames, 4378 idle, 100 out of sequence, 40 replays, 40 injected, 2 retrains
link: 3 host retrains, 0 after bad frame bursts, 0 realignments inside windows
link: 100 reply frames taken ahead of a gap, 0 in order into a gap, 0 second error replies discarded
```

No burst formed from the set's scattered CRC errors, and no lost frame was the newest one sent, so neither host rule changed a frame of these runs.
