# pnr-r8: the integrated tree does not route

Place-and-route runs through the `make pnr` rule of commit 1f4f96c (nextpnr-ecp5 0.11.1, `--placer static --router router2 --tmg-ripup --threads 2`, the shell lock's pre-pack rules, `FLOORPLAN=split`), four targets side by side from a clean export after `make synth`, and L2 seed 1 a second time by hand without `--tmg-ripup`. The tree holds everything of run `pnr-r7` and adds the SRAM reset handling, the transmit timing work, the link retrain with the outstanding-tag map, the shell lock and the transmit framer's acknowledgement stage. None of the runs finished routing within this session, so no routed timing, crossing check, hold check or shell comparison exists for this tree.

## Size

| Image | Logic cells | Flip-flops | Distributed RAM slices | EBRs | I/O |
|---|---|---|---|---|---|
| L2 | 61,008 of 83,640 (72 %) | 39,765 | 1,332 | 142 | 165 |
| flow | 66,314 (79 %) | 46,142 | 1,684 | 142 | 165 |

Against run `pnr-r6` the L2 image grew by about 6,500 logic cells. The outstanding-tag map alone synthesizes to 4,666 LUT4s, 1,681 flip-flops and 116 distributed RAMs, because its 1,024 bits are flip-flops with four write ports.

## Placement

The first attempt, at commit 18ca6fa, held the tag map to the link region. The static placer's strict legalisation of L2 seed 1 then ran for over ten minutes, and the runs were stopped. With the map left to the placer (commit 1f4f96c) both L2 seeds and flow seed 2 legalised, and flow seed 1 again stayed in strict legalisation for over ten minutes and was stopped.

The placer's estimates after placement, in MHz:

| Image, seed | core_clk | rx_clk | tx_clk | sram_clk |
|---|---|---|---|---|
| L2, 1 | 52.18 | 93.11 | 80.79 | 79.81 |
| L2, 2 | 48.92 | 113.40 | 80.36 | 80.26 |

In run `pnr-r7`, without the link's retrain work, the same estimate of core_clk was 59.96 MHz (run G1) and 66.98 MHz (run C, L2).

## Routing

Overused wires at each router2 iteration, and with `--tmg-ripup` the nets failing timing:

```
L2 s1, rip-up     1: 87,909   5: 21,218   10: 10,953   14: 10,147 (low)   20: 14,053, 10,651 failing
L2 s2, rip-up     1: 86,009   5: 17,980   10:  7,290   20:  4,309 (low)   30:  9,017,  9,391 failing
flow s2, rip-up   1: 100,419  5: 31,788   9: 24,251 (low)   13: 28,729, 10,976 failing
L2 s1, no rip-up  1: 87,909   5: 20,200   10:  9,605   14:  8,318 (low)   18:  9,825
```

Every run reached its lowest count of overused wires and then rose again. In run `pnr-r7` the L2 routes converged within 52 to 81 iterations with the count falling steadily. The cause was not traced further in this session. The size above, about 6,500 more logic cells with the densest of them in the link's left columns and the tag map's flip-flops spread beside it, and about 10,000 nets failing timing, are the likely reasons, and the next step is a tag map of far fewer cells (rows in distributed or block RAM with a clear engine, derived against the reply rate) before any further routing.
