# pnr-r13: a floorplan of disjoint regions, and the first routes with hold met

Place-and-route of the whole top level on the RTL of commit 34c38dc (nextpnr-ecp5 0.11.1, `--placer static --router router1`, the shell's pre-pack rules), after `make synth` into a fresh build folder (L2 58,039 and flow 62,596 logic cells after packing). The runs used the `make pnr` rule's command line through a script outside the repository, two threads each, four or five side by side beside simulations.

## Why round r12 did not place

`make regions` (new, `flow/region_fill.py`) counts each floorplan region's logic cells against the logic sites of its box and solves the assignment as a maximum flow. With `FLOORPLAN=split` every region fits even at 75 % of each tile's sites, so the regions are not over capacity. The spread view shows where they press on each other. The bank bands of EBR rows 70 and 82 overlap in rows 70 to 80, the bank columns overlap by nine columns, and eight bank regions lie inside the grant box:

```
densest groups of tiles if each region spread evenly:
  169.5 % of   320 sites, x 40-43 y 71-80, bank12 bank13 bank8 bank9 grant
  166.2 % of   720 sites, x 82-90 y 71-80, bank10 bank11 bank14 bank15 grant
  133.5 % of   720 sites, x 17-25 y 71-80, bank12 bank8 link
PASS: every region's cells fit its box
```

The static placer's source (nextpnr `common/place/placer_static.cc`) explains the rest. Its solver spreads every logic cell over the whole die and ignores regions, and it legalises only once the logic overlap falls below 10 %. Its strict legaliser searches around each cell's solved position, and it never rips up a cell of a cluster, such as a LUT and the flip-flop it feeds through DI. Two heap runs on this RTL failed the same way as r12's, each naming a bank cell whose region was held by cells of other regions:

| Run | Outcome |
|---|---|
| L2 seed 1, heap, `split` | `Unable to find legal placement for cell 'u_core.g_bank[10].u_bank.fetch_key0_LUT4_Z_32'` after iteration 7 (25 min) |
| L2 seed 1, heap, disjoint bank boxes (below) | `Unable to find legal placement for cell 'u_core.g_bank[9].u_bank.g_way[0].equal0_TRELLIS_FF_Q_6_DI_LUT4_Z'` |
| L2 seed 1, static, `FLOORPLAN=none` | placed (overlap 9.9 % after about 600 iterations), but router1 still had 94,017 overused wires after 3,910 s; stopped |

## Fix: `FLOORPLAN=tiles`

The new mode gives each bank a box of its own, split halfway between EBR rows (rows 10 to 31, 32 to 55, 56 to 75 and 76 to 93) and between columns of banks (columns 26 to 40, 41 to 62, 63 to 84 and 85 to 103), starts SRAM B's port at column 104 and holds no grant box, so no tile lies in two regions apart from the top edge, where banks 2 and 3 meet SRAM A's pins. The grant block is left to the placer. Each bank box is about 45 % full in L2. With `HOLD_MOVE=1` every route placed, routed and met every clock:

| Route | core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk | Place and route |
|---|---|---|---|---|---|---|---|---|
| L2 seed 1 | 85.38 | 147.34 | 129.03 | 154.89 | 102.84 | 152.60 | 243.43 | 47 min |
| L2 seed 2 | 86.69 | 143.55 | 135.23 | 166.09 | 106.28 | 185.43 | 294.99 | 41 min |
| flow seed 1 | 83.05 | 132.43 | 133.65 | 166.56 | 93.08 | 161.21 | 242.01 | 62 min |

All figures are routed MHz from `flow/pnr_summary.py`, against targets of 75, 120, 120, 120, 50, 50 and 120 MHz. These three routes are unlocked.

`flow/check_hold.py` passed on all three routes with 0 faults. The worst slack of every clock with register-to-register paths in its own domain was 0.092 ns (capture_clk 0.375 to 0.485 ns). That is the flop-to-flop figure of two neighbouring flops, with the check's assumed 0.30 ns skew margin. The DIB paths that failed by 0.073 ns in every earlier route no longer appear among the worst paths, because the pre-route move put every DIB flop two or more rows from an EBR row. This is the first full image on which `HOLD_MOVE=1` ran.

## What the routes found

In all three routes the worst core_clk path starts at `u_shell.u_clocks.u_core_rst.copy[5].last`, the core reset's last flop, and ends in an SRAM port's request queue on the other side of the die (6.05 to 6.72 ns of routing). `flow/check_cdc.py` failed on the same routes:

```
FAULT: crossing 'core reset synchronizer' expects 8 endpoints, found 3
```

Synthesis had merged the five copies of the last stage, declared with `(* keep *)` on their signals, into one flop (`copy[5]`) beside the first, so the six groups of loads that commit 10b6d8c meant to separate were driven by a single flop. The copies are now `FD1S3BX` instances with the asynchronous set on the synchronizer's input. A synthesis of the synchronizer alone gives 8 flops (it gave 3). The next round runs on that RTL.

## Shell lock

Two flow routes were started through the `make pnr` rule with `SHELL_LOCK` set to the L2 seed 1 placement above. Seed 2 placed and routed with every clock met, core_clk at 75.06 MHz (tx_clk 146.67, rx_clk 123.59, sram_clk 148.15, mgmt_clk 103.07, SPI clock 157.53, capture_clk 243.43), and passed the hold check. The rule stopped on the crossing check's fault above, so the route kept its configuration as `.config.tmp`. `flow/compare_shell.py` found the two shells identical:

```
shell cells: 22151 and 22151, 0 placed differently, 165 pads, 192 pin tiles compared
```

Seed 1 was stopped in routing when the reset copies changed the shell.

## Not run

The heap placer was not tried with `tiles` after its failure, and router2 was not tried.

![L2 seed 1](img/pnr-l2-r13.png)
![flow seed 1](img/pnr-flow-r13.png)
