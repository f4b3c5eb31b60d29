# icarus-flow: the four-state smoke run of both images

`make tb-icarus` ran the L2 smoke scenario only, so no four-state run of the flow image existed. The target now runs `tb-icarus-l2` and `tb-icarus-flow`, each compiled by iverilog with `-Ple_tb.VARIANT` set to its image and run on its own smoke scenario of `tests/cases/ci.list`. `smoke-flow` takes the arguments of `smoke-l2` with the flow variant and seed 105, and its digests are added to `tests/cases/ci.sha256`, whose other rows the regenerated cases matched unchanged.

Both runs passed on the tree of commit 44dd789, side by side, in 6 min 22 s and 6 min 20 s. The testbench reported no error and no unknown control output once `status[0]` had risen.

| Image | Lookups, replies | Rate | Latency max | Result |
|---|---|---|---|---|
| L2 | 40, 40 | 8.458 M/s | 1,384 ns | pass |
| flow | 40, 40 | 8.807 M/s | 1,376 ns | pass |

```
1980000 ps status pins 1xxx, irq_n 1
2006667 ps status pins 1000, irq_n 1
2046667 ps status pins 1001, irq_n 1
summary: 40 replies, 8.807 M/s, latency max 1376 ns p99 1376 ns, result pass
```

In both images `irq_n` is unknown until 1.98 us and `status[2:0]` until 2.01 us, before the core leaves reset, which the check does not cover. A copy of the flow scenario with the last line of `lookups.txt` removed made `tb-icarus-flow` fail (`host: lookups.txt ends after 39 lines, params.txt gives 40`). The unknown-output check itself is shown to fire only by the stand-in's planted fault of `make tb-icarus-stub`, which was not run here.

`smoke-flow` is now also a scenario of `make sim-ci`, which runs it in Verilator and checks it against the model. Run alone the same way (`make tb-run` and `model/check.py`), it passed at 8.21 M/s with a worst latency of 1,393 ns.

## Not checked

The Icarus runs are not compared with the model, as before for L2. `make -j2 -k test` passed afterwards at commit 25d3ba8 in 55 minutes, with both Icarus runs and `smoke-flow` in `make sim-ci` (PASS, 1,393 ns).
