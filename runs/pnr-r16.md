# pnr-r16: the reworked reply repair routed, with LUT RAM write flops out of their RAM's tile

Run pnr-r15 left the RTL of the reply repair's rework (commit d6e2fa6, unchanged at commit 381cf7a) unclosed: L2 seed 1 missed hold by 6 ps from a register store write-address flop into its LUT RAM, and flow seed 1 stalled in strict legalisation. The placement of pnr-r15 showed the flop in the RAM's own slice (`X29/Y5/SLICEC.FF0`, the RAM at `X29/Y5/SLICEC.RAMW`), where the route to its write address takes 0.17 ns. The pre-route hold pass now moves every flop that writes a LUT RAM with no logic between out of the tiles of the RAMs it writes, to the nearest legal flop site, as it already moved the DIB flops off the EBR rows.

`make synth`, then `make pnr` for L2 seed 1 and, with `SHELL_LOCK` set to its placement, L2 seeds 2 to 4 and flow seeds 1 to 4, with the Makefile's defaults (`FLOORPLAN=tiles`, `HOLD_MOVE=1`, two threads each). The L2 reference ran the first form of the pass and the locked runs the form of commit 381cf7a, which applies the same rule through a shared function. The reference placed again with the committed form gave a byte-identical placement file (run `review-floorplan-hold`).

```
hold move: 1082 DIB flops, 863 moved, 11 left beside them
hold move: 889 LUT RAM write flops, 16 moved out of their RAM's tile, 0 left there      (L2 seed 1)
hold move: 885 LUT RAM write flops, 8 moved, 0 left                                     (flow seed 1, locked)
```

## Results

Every route meets every clock. Figures are routed MHz.

| Route | core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk |
|---|---|---|---|---|---|---|---|
| target | 75 | 120 | 120 | 120 | 50 | 50 | 120 |
| L2 s1, reference | 85.16 | 145.16 | 121.40 | 153.09 | 119.76 | 198.02 | 253.94 |
| L2 s2, locked | 81.43 | 151.70 | 124.15 | 151.35 | 123.46 | 199.96 | 261.23 |
| L2 s3, locked | 78.30 | 150.24 | 124.69 | 151.01 | 120.44 | 199.20 | 253.94 |
| L2 s4, locked | 76.42 | 145.45 | 124.69 | 156.76 | 118.19 | 197.51 | 253.94 |
| flow s1, locked | 81.08 | 145.26 | 124.15 | 164.42 | 120.86 | 200.48 | 260.69 |
| flow s2, locked | 83.43 | 149.43 | 124.15 | 164.77 | 119.76 | 199.72 | 253.94 |
| flow s3, locked | 81.49 | 148.90 | 124.15 | 166.22 | 118.26 | 201.21 | 253.94 |
| flow s4, locked | 84.74 | 145.45 | 124.81 | 150.13 | 121.27 | 199.32 | 267.95 |

The hold check passes on all eight routes. The worst slack is 0.092 ns in every clock, and mgmt_clk, which failed by 0.006 ns in pnr-r15, has 0.094 ns. The routed crossing check reports 0 faults on every route. All 28 pairs of the eight routes compare equal, 22,247 shell cells, 165 pads and 192 pin tiles each (`flow/compare_shell.py`). No locked flow route stalled in legalisation.

| Image | Logic cells | Flops | LUT RAM | EBR |
|---|---|---|---|---|
| L2 | 58,106 (69 %) | 38,639 | 1,396 | 142 |
| flow | 63,172 (75 %) | 45,016 | 1,748 | 142 |

rx_clk has the least margin of any clock, 1.2 % on the reference and 3.4 to 4.0 % on the locked routes, against 12 to 18 % in pnr-r14. Its worst path runs from the receive framer's `in_sequence` flop through the drain, discard and nak logic to the clock enable of `nak_pending`, four LUTs and 5.9 ns of routing:

```
clk-to-q 0.46  u_framer.in_sequence_TRELLIS_FF_Q
routing  1.906 u_framer.drained_LUT4_D -> u_framer.count_TRELLIS_FF_Q_2_DI_LUT4_Z
routing  2.303 u_framer.nak_done_LUT4_B_D_LUT4_Z -> u_framer.nak_done_LUT4_B
routing  0.563 u_framer.nak_pending_TRELLIS_FF_Q_CE_LUT4_Z -> u_framer.nak_pending_TRELLIS_FF_Q
```

The shell's placement is locked, so every route inherits it.

![L2 seed 1](img/pnr-l2-r16.png)
![flow seed 1, locked](img/pnr-flow-r16.png)

## Unlocked flow seed 1

The stall of pnr-r15 was on flow seed 1 without the lock, and the same route was run again on the same netlist with the scripts of commit 381cf7a, whose changes act only before routing. It repeated that run exactly: 9.8 % logic overlap when the spreading ended, then strict legalisation of 68,965 cells from 00:38, after which the log gained no line. It was stopped after 37 minutes. The static placer is deterministic for one netlist, floorplan and seed, so the stall reproduces, but its cause was not found, and no debugging symbols were at hand to see where the legaliser loops.

```
Info: overlap: COMB=9.8%, FF=3.6%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 68965 cells...
```

## Not run

No other unlocked flow route ran, and the bitstreams were not packed. The RTL routed here predates the testbench and document changes that follow it, none of which changes the RTL.
