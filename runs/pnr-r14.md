# pnr-r14: both images close every clock and hold around one locked shell

Place-and-route of both images on the RTL of commit 4d58297 (the core reset's copies as device flops), through the `make pnr` and `make pnr-locked` rules with `FLOORPLAN=tiles HOLD_MOVE=1` (the Makefile's defaults from commit 93a542a), nextpnr-ecp5 0.11.1, static placer, router1, `PNR_THREADS=3` for the reference and 2 for the others. L2 seed 1 is the shell reference. Every other route was placed with `SHELL_LOCK` set to its placement, seven of them side by side. No allow-fail or allow-unconstrained option was used. The L2 image packs 58,033 logic cells (69 %) and the flow image 63,099 (75 %).

## Result

Every clock of every route meets its target. All figures are routed MHz from `flow/pnr_summary.py`. The targets are core_clk 75, tx_clk, rx_clk, sram_clk and capture_clk 120, and mgmt_clk and the SPI clock 50.

| Route | core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk | Time |
|---|---|---|---|---|---|---|---|---|
| L2 seed 1, reference | 89.03 | 155.28 | 134.86 | 152.44 | 133.71 | 192.68 | 263.02 | 41 min |
| L2 seed 2, locked | 75.80 | 150.13 | 141.18 | 149.16 | 131.82 | 190.22 | 265.96 | 36 min |
| L2 seed 3, locked | 80.56 | 153.42 | 137.91 | 152.91 | 125.69 | 189.14 | 260.01 | 37 min |
| L2 seed 4, locked | 76.45 | 151.40 | 137.46 | 144.78 | 133.33 | 195.77 | 265.96 | 37 min |
| flow seed 1, locked | 79.53 | 151.17 | 138.66 | 152.32 | 127.40 | 188.89 | 265.96 | 54 min |
| flow seed 2, locked | 81.40 | 152.70 | 140.15 | 152.51 | 129.23 | 180.51 | 257.47 | 54 min |
| flow seed 3, locked | 84.27 | 152.63 | 139.65 | 152.91 | 128.42 | 186.05 | 257.47 | 53 min |
| flow seed 4, locked | 82.69 | 144.97 | 136.71 | 152.98 | 133.53 | 193.50 | 257.47 | 54 min |

The routed crossing check (`flow/check_cdc.py`) reported 0 faults on all eight routes. It now finds the core reset synchronizer's 8 flops, where round `pnr-r13` found 3. The routed hold check (`flow/check_hold.py`) passed on all eight, with the same worst slack in each:

| Clock (launch and capture) | Worst hold slack (ns) |
|---|---|
| core_clk, rx_clk, tx_clk, sram_clk, SPI clock | 0.092 |
| mgmt_clk | 0.094 |
| capture_clk | 0.485 |
| core_clk to mgmt_clk and sram_clk, sram_clk to core_clk | 0.136 to 0.145 |

These slacks include the check's assumed 0.30 ns margin for clock skew and its substituted DIB figure (runs `hold`, `hold-figures`). The pre-route move found 1,082 DIB flops in L2 and 1,786 in flow and moved 826 to 1,330 of them off the EBR rows, the rest being away from the EBR rows already. On every route it left 11 beside an EBR row because a LUT feeds each through DI. All 11 lie in the receive framer's queue entry, and their paths passed the check.

```
hold move: 1786 DIB flops, 1320 moved off the EBR rows, 11 left beside them
hold move: left u_shell.u_link_rx.u_fabric.u_framer.rxq_entry_TRELLIS_FF_Q_107, fed through DI
```

`make pnr-locked` compared the shell cells, pads and pin settings of all 28 pairs of the eight routes and found every pair identical:

```
shell cells: 22150 and 22150, 0 placed differently, 165 pads, 192 pin tiles compared
```

## Margin

The locked routes lose margin against the reference. On seed 2 the L2 core_clk falls to 75.80 MHz, 1 % above its target, while the reference reached 89.03 MHz and the unlocked routes of `pnr-r13` reached 85.38 to 86.69 MHz. The shell's placement from one image and seed fixes the ends of the core's paths into the link and the SRAM ports, so the locked placements have less freedom. No route reaches the third above target that a unit is held to out of context.

## Not run

Router2 and the heap placer were not tried on this floorplan. The images were not simulated as routed netlists, and no bitstream was loaded on a device.

![L2 seed 1](img/pnr-l2-r14.png)
![flow seed 1, locked](img/pnr-flow-r14.png)
