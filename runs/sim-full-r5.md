# sim-full-r5: the release set at commit 178958d

`make -j3 sim-full` from a clean export of commit 178958d, whose RTL is that of commit fea28c8 (run `pnr-r6`): the nine scenarios of `tests/cases/release.list`, the same set as run `sim-full-r4`, one million lookups each (200,000 for the run beyond the limit), on the Verilator images of both variants, each checked by `model/check.py` with its 2,000 ns latency limit except the run beyond the per-bank limit. The host clock is 100 ppm slow in every run, every run has concurrent SPI commands, and the four main runs add 8 ns of lane skew and two CRC errors in each direction. It ran beside place-and-route runs and took 48 minutes of wall time.

| Scenario | Rate (M/s) | Latency mean / p99 / max (ns) | Peak outstanding | Lookups racing a command | `check.py` |
|---|---|---|---|---|---|
| l2-uniform | 120.00 | 989 / 1,079 / 1,628 | 144 | 81 | PASS |
| l2-zipf | 120.00 | 989 / 1,077 / 1,736 | 144 | 71 | PASS |
| flow-uniform | 75.00 | 979 / 1,060 / 1,553 | 118 | 6 | PASS |
| flow-zipf | 75.00 | 979 / 1,061 / 1,630 | 119 | 2 | PASS |
| l2-hot1 | 120.00 | 980 / 1,047 / 1,117 | 132 | 27,630 | PASS |
| flow-hot1 | 75.00 | 975 / 1,042 / 1,049 | 82 | 17,138 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 979 / 1,077 / 1,117 | 82 | 8,324 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 979 / 1,077 / 1,117 | 82 | 8,322 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 1,870 / 1,983 / 2,011 | 144 | 2,120 | PASS, no latency limit |

From the l2-uniform log:

```
link: 99971 request frames, 13 resent, 2 naks and 0 timeouts seen, 2 injected
link: 49984 reply frames, 9819 idle, 4 out of sequence, 2 replays, 2 injected, 0 retrains
sram: A 444413 reads 122 writes, B 426985 reads 122 writes
host: 1000000 lookups sent, 1000000 replies, peak 144 outstanding, 400 commands, 1 SPI retries
summary: 1000000 replies, 120.002 M/s, latency max 1627 ns p99 1078 ns, result pass
```

Every reply matched the model, and the rates are those of run `sim-full-r4`. The mean latency rose by 38 to 39 ns (l2-uniform from 951 to 989 ns), of which the added stages account for 30 ns: one core_clk cycle in the dispatch (13.3 ns) and two rx_clk cycles in the receive path (16.7 ns). The rest was not traced. The worst of the main runs moved between 1,553 and 1,736 ns, against 1,675 to 1,680 ns before, and stays within the 2 us bound. The run beyond the per-bank limit gave 2,011 ns.

The commits after 178958d (bb15001 and the records after it) change the dispatch's head blocks to register the stage's bits beside them, without a change of latency. They passed the dispatch and core unit testbenches, `make sim-ci` and CI, but this set was not run on them.

Not part of this set: domain resets (see `sim-ci`), and any run of the synthesized netlist (see `sim-netlist`).
