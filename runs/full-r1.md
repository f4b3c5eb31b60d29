# full-r1: the first make full on the handshake FIFO

`make full PNR_THREADS=2 FULL_SIM_JOBS=4` from a clean clone at 513c472, the first run of the target
with a verdict, on the RTL with the async FIFO's reset handshake and the lock status copies.

The L2 reference route (seed 1, unlocked) placed and then sat in the static placer's strict
legaliser:

    Info: Strict legalising 61829 cells...

It used a full core for 29 minutes without another line, where a probe route of the same seed on
the RTL before the status copies (61840 cells) had legalised and routed in 14 minutes. The route
was stopped by hand, so no locked route ran and the target would have failed at its verdict. The
simulations beside it were stopped too.

Seeds 2, 3 and 4 of L2 were then routed unlocked side by side on the same netlist. Seed 2 was
still in the same legaliser after 15 minutes and was stopped. Seeds 3 and 4 routed, met every
clock, and passed the hold and crossing checks:

| seed | rx_clk | tx_clk | sram_clk | core_clk | hold | crossings |
|---|---|---|---|---|---|---|
| 3 | 133.83 | 151.38 | 161.26 | 93.07 | 0 faults | 0 faults |
| 4 | 152.28 | 147.45 | 157.95 | 94.69 | 0 faults | 0 faults |

Routed MHz against 120 (link and SRAM clocks) and 75 (core_clk).

Fix: the reference is L2 seed 4 (`REF_SEED ?= 4`), which also makes it the L2 release seed, and
`PNR_TIMEOUT` falls from 150 to 90 minutes, so a locked route that stalls the same way fails the
run in 90 minutes rather than holding it for two and a half hours. The legaliser's loop itself was
not looked into.
