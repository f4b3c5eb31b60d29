# sim-full-r4: the release set at commit 4d25cf5

`make -j3 sim-full` from a clean export of commit 4d25cf5: the nine scenarios of `tests/cases/release.list`, the same set as run `sim-full-r3`, one million lookups each (200,000 for the run beyond the limit), on the Verilator images of both variants, each checked by `model/check.py` with its 2,000 ns latency limit except the run beyond the per-bank limit. The host clock is 100 ppm slow in every run, every run has concurrent SPI commands, and the four main runs add 8 ns of lane skew and two CRC errors in each direction. It ran beside place-and-route runs and took 54 minutes of wall time.

| Scenario | Rate (M/s) | Latency mean / p99 / max (ns) | Peak outstanding | Lookups racing a command | `check.py` |
|---|---|---|---|---|---|
| l2-uniform | 120.00 | 951 / 1,037 / 1,680 | 144 | 81 | PASS |
| l2-zipf | 120.00 | 951 / 1,033 / 1,678 | 144 | 71 | PASS |
| flow-uniform | 75.00 | 941 / 1,022 / 1,678 | 129 | 6 | PASS |
| flow-zipf | 75.00 | 941 / 1,022 / 1,675 | 131 | 2 | PASS |
| l2-hot1 | 120.00 | 942 / 1,018 / 1,066 | 131 | 27,527 | PASS |
| flow-hot1 | 75.00 | 936 / 1,005 / 1,027 | 82 | 16,887 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 941 / 1,019 / 1,066 | 79 | 8,254 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 941 / 1,019 / 1,066 | 79 | 8,254 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.99 | 1,876 / 1,984 / 2,006 | 144 | 2,139 | PASS, no latency limit |

From the l2-uniform log:

```
link: 99969 request frames, 12 resent, 2 naks and 0 timeouts seen, 2 injected
link: 49983 reply frames, 9810 idle, 6 out of sequence, 2 replays, 2 injected, 0 retrains
sram: A 444162 reads 122 writes, B 427237 reads 122 writes
host: 1000000 lookups sent, 1000000 replies, peak 144 outstanding, 400 commands, 1 SPI retries
summary: 1000000 replies, 119.999 M/s, latency max 1679 ns p99 1037 ns, result pass
```

Every reply matched the model, and the rates are those of run `sim-full-r3`. The mean latency rose by about 58 ns (l2-uniform from 893 to 951 ns) and the worst of the main runs from 1,518 to 1,532 ns to 1,675 to 1,680 ns, still within the 2 us bound. The commits in between added cycles to the path: the update engine's beat-wise search, the merge's return buffers, the route's request stage at G + 9 and the shell's link and SRAM port pipelining. The sum of the added cycles was not compared with the rise, and which part of the path carries the worst cases was not traced. The run beyond the per-bank limit gave 2,006 ns, against 2,003 ns before.

Not part of this set: domain resets (see `sim-ci`), and any run of the synthesized netlist.
