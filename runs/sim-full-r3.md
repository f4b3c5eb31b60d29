# sim-full-r3: the release set at commit f64d458

`make -j3 sim-full` from a clean export of commit f64d458: the nine scenarios of `tests/cases/release.list`, the same set as run `sim-full-r2`, one million lookups each (200,000 for the run beyond the limit), on the Verilator images of both variants, each checked by `model/check.py` with its 2,000 ns latency limit except the run beyond the per-bank limit. The host clock is 100 ppm slow in every run, every run has concurrent SPI commands, and the four main runs add 8 ns of lane skew and two CRC errors in each direction. It ran beside place-and-route runs and took about 90 minutes of wall time. Two earlier starts of the set, at commits 3338ac8 and d72fe33, were stopped part-way when the next commit changed the core.

| Scenario | Rate (M/s) | Latency mean / p99 / max (ns) | Peak outstanding | Lookups racing a command | `check.py` |
|---|---|---|---|---|---|
| l2-uniform | 120.00 | 893 / 983 / 1,532 | 144 | 166 | PASS |
| l2-zipf | 120.00 | 893 / 985 / 1,525 | 144 | 193 | PASS |
| flow-uniform | 75.00 | 883 / 963 / 1,531 | 111 | 4 | PASS |
| flow-zipf | 75.00 | 883 / 963 / 1,518 | 111 | 1 | PASS |
| l2-hot1 | 120.00 | 884 / 958 / 1,016 | 122 | 26,936 | PASS |
| flow-hot1 | 75.00 | 880 / 941 / 943 | 76 | 16,834 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 883 / 955 / 1,015 | 73 | 8,074 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 883 / 955 / 1,015 | 73 | 8,074 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 1,870 / 1,984 / 2,003 | 144 | 2,122 | PASS, no latency limit |

The rate is the replies per microsecond between the 10th and 90th percentile reply, and the latency is the checker's. From the l2-uniform log:

```
link: 99973 request frames, 13 resent, 2 naks and 0 timeouts seen, 2 injected
link: 49984 reply frames, 7883 idle, 4 out of sequence, 2 replays, 2 injected, 0 retrains
sram: A 441808 reads 122 writes, B 429288 reads 122 writes
host: 1000000 lookups sent, 1000000 replies, peak 144 outstanding, 400 commands, 1 SPI retries
summary: 1000000 replies, 120.000 M/s, latency max 1531 ns p99 983 ns, result pass
```

Against run `sim-full-r2` (commit 3dde17c), the rates are the same and the mean latencies within one nanosecond. The worst latencies of the main runs fell from 1,517 to 1,594 ns to 1,518 to 1,532 ns, and the hot-key runs' worst rose by up to 54 ns (l2-hot1 from 962 to 1,016 ns); the commits in between changed the queues' next-state selection and the read token's bucket path, and which of them moved the worst cases was not traced. More lookups raced a command (the racing count depends on where the commands fall among the lookups). Every reply matched the model.

Not part of this set: domain resets (see `sim-ci`), and any run of the synthesized netlist.
