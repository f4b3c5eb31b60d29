# sim-full-r2: the release set at commit 3dde17c

`make -j3 sim-full` from a clean export of commit 3dde17c: the nine scenarios of `tests/cases/release.list`, one million lookups each (200,000 for the run beyond the limit), on the Verilator images of both variants, each checked by `model/check.py` with its 2,000 ns latency limit except the run beyond the per-bank limit. The host clock is 100 ppm slow in every run, every run has concurrent SPI commands, and the four main runs add 8 ns of lane skew and two CRC errors in each direction. The set took 77 minutes of wall time on a loaded machine.

| Scenario | Rate (M/s) | Latency mean / p99 / max (ns) | Peak outstanding | Lookups racing a command | `check.py` |
|---|---|---|---|---|---|
| l2-uniform | 120.00 | 892 / 982 / 1,594 | 144 | 78 | PASS |
| l2-zipf | 120.00 | 892 / 984 / 1,528 | 144 | 63 | PASS |
| flow-uniform | 75.00 | 882 / 963 / 1,517 | 111 | 471 | PASS |
| flow-zipf | 75.00 | 883 / 963 / 1,521 | 111 | 490 | PASS |
| l2-hot1 | 120.00 | 884 / 955 / 962 | 121 | 26,424 | PASS |
| flow-hot1 | 75.00 | 876 / 950 / 956 | 76 | 16,441 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 883 / 966 / 1,014 | 73 | 8,000 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 883 / 966 / 1,014 | 73 | 8,000 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.99 | 1,870 / 1,983 / 2,010 | 144 | 2,125 | PASS, no latency limit |

The rate is the replies per microsecond between the 10th and 90th percentile reply. From the l2-uniform log:

```
link: 99973 request frames, 13 resent, 2 naks and 0 timeouts seen, 2 injected
link: 49984 reply frames, 9973 idle, 4 out of sequence, 2 replays, 2 injected, 0 retrains
sram: A 441256 reads 122 writes, B 430150 reads 122 writes
host: 1000000 lookups sent, 1000000 replies, peak 144 outstanding, 400 commands, 1 SPI retries
summary: 1000000 replies, 120.000 M/s, latency max 1593 ns p99 981 ns, result pass
```

Against run `sim-full` (an earlier working tree), the mean latency rose by about 75 ns, which matches the extra register on each side's view of the other pointer that the async FIFOs gained at this commit, four crossings on every lookup's path. The two keys of one bank at the per-bank limit of 72 M/s stay near 1 us. Offered beyond it, the bank holds the host at its limit and the worst reply took 2,010 ns, which is why the limit is stated below one bank's rate.

The L2 runs touched the host's limit of 144 outstanding requests for short spells, so the host was throttled at times while still delivering 120.00 M/s. Not part of this set: domain resets (see `sim-ci`), and any run of the synthesized netlist.
