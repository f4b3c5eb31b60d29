# pnr-l2-r1: first place and route of the L2 image

The first run of the whole L2 top level through nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 7 --placer static --seed 1`, the default router, no allow-fail or allow-unconstrained option), on the netlist of run `synth-r1`. It placed every pin of the plan and every edge clock, and it did not finish routing.

The pin plan was accepted whole: all 165 ports on their pins, the receive clock on edge clock 1 of banks 6 and 7 and the transmit clock on edge clock 0, each with its divider. This is the first evidence for review rows R2 (two dividers on the left side) and R3 (SRAM B on the right side), short of a routed design.

Placement took 17 minutes of simulated annealing after the static placer, on a machine whose load average was near 40. nextpnr derived every clock from the three port constraints (`Derived frequency constraint of 75.0 MHz for net core_clk` and the rest). The placer's estimate after placement:

```
Info: Max frequency for clock '$glbnet$u_shell.u_link_rx.rx_clk': 56.55 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock           '$glbnet$u_shell.tx_clk': 51.06 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock         '$glbnet$u_shell.sram_clk': 58.24 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock         '$glbnet$u_shell.mgmt_clk': 87.48 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 41.62 MHz (FAIL at 75.00 MHz)
```

The router (router1) then routed 81,000 of 212,868 arcs in 64 minutes, with most batches ripping up earlier routes, and was stopped. The placement picture (`img/pnr-l2-r1.png`) shows the cause in part: the bank queues and picker (green, 25,323 cells) and the banks (yellow-green, 25,515 cells) are spread over the whole core area between the EBR rows, so the picker's grant and head signals run across the die.

| Unit | Cells placed |
|---|---|
| bank queues and picker | 25,323 |
| banks and match | 25,515 |
| rest of the core | 14,393 |
| link receive and transmit | 8,163 |
| SRAM ports | 3,566 |
| register port | 3,115 |

Colours in the picture: red link receive, orange link transmit, blue SRAM A port, cyan SRAM B port, purple register port, green queues and picker, yellow-green banks, yellow update engine, olive rest of the core, grey cells that nextpnr renamed.

Next: route the same placement with router2, which handles congestion in fewer passes, and read the critical paths of each clock.
