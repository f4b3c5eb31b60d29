# pnr-r6: both images with the dispatch's head blocks and the shell's changes

Place-and-route runs of the whole top level with nextpnr-ecp5 0.11.1 through the `make pnr` rule (`--85k --package CABGA554 --speed 7 --placer static --router router2 --threads 2`, the constraints file, `FLOORPLAN=split`, timing-driven, no allow-fail or allow-unconstrained option), four runs side by side from an export of the tree named, each synthesized with `make synth`. The tree N5 is commit fea28c8: the tree of run `pnr-r5` with the dispatch of run `ooc-dispatch` (run 13: a second write stage beside each queue, a head block per queue, per-queue load counts), the shell changes of run `shell-full`, and the netlist and test changes between them. The tree N6 is commit 42686d4, N5 with the dispatch of run 14 of `ooc-dispatch`, in which every head block registers beside itself what it takes from the dispatch stage. N6 ran with `--threads 3`.

## Results

Frequencies are nextpnr's after routing, in MHz, against 75 (core_clk) and 120 (rx_clk, tx_clk, sram_clk). capture_clk (229 to 276 MHz), mgmt_clk (76 to 115 MHz against 50) and the SPI clock (152 to 236 MHz against 50) pass in every run. The crossing column is `flow/check_cdc.py` on the run's netlist and report.

| Run | Tree | Image | Seed | core_clk | rx_clk | tx_clk | sram_clk | Crossings | Overused wires |
|---|---|---|---|---|---|---|---|---|---|
| KA | N5 | L2 | 1 | 62.61 | 137.32 | 135.70 | 154.15 | 0 faults | 70,557, 41,808, 25,276, ..., 3,173 at 8, 0 at 67 |
| KB | N5 | L2 | 2 | 63.85 | 141.18 | 122.77 | 145.48 | 0 faults | 70,605, 42,366, 25,403, ..., 3,127 at 8, 0 at 52 |
| KC | N5 | flow | 1 | 62.58 | 123.38 | 116.95 | 150.67 | 0 faults | 80,229, 48,902, 30,569, ..., 5,813 at 8, 0 at 84 |
| KD | N5 | flow | 2 | 55.03 | 132.19 | 126.20 | 123.67 | 0 faults | 78,445, 47,900, 29,839, ..., 5,394 at 8, 0 at 81 |
| KE | N6 | L2 | 1 | 67.46 | 127.55 | 121.30 | 131.54 | 0 faults | 70,574, 42,177, 25,774, ..., 3,439 at 8, 0 at 48 |
| KF | N6 | L2 | 2 | 67.79 | 127.63 | 118.23 | 141.40 | 0 faults | 70,489, 41,873, 25,464, ..., 3,319 at 8, 0 at 52 |
| KG | N6 | flow | 1 | 58.48 | 131.58 | 130.74 | 142.76 | 0 faults | 78,756, 48,124, 30,016, ..., 5,437 at 8, 0 at 74 |
| KH | N6 | flow | 2 | 62.93 | 131.04 | 130.53 | 130.07 | 0 faults | 79,091, 47,908, 29,825, ..., 5,388 at 8, 0 at 137 |
| KI | N6 | L2 | 3 | 69.40 | 128.93 | 135.81 | 125.19 | 0 faults | 70,056, 41,574, 25,240, ..., 3,840 at 8, 0 at 56 |
| KJ | N6 | L2 | 4 | 67.11 | 142.86 | 127.86 | 145.88 | 0 faults | 70,109, 41,794, 25,154, ..., 3,569 at 8, 0 at 77 |
| KK | N6 | flow | 3 | 61.13 | 128.49 | 130.01 | 133.42 | 0 faults | 78,757, 47,692, 30,112, ..., 5,452 at 8, 0 at 87 |
| KL | N6 | flow | 4 | 64.61 | 146.50 | 125.91 | 134.39 | 0 faults | 78,627, 47,353, 29,765, ..., 5,453 at 8, 0 at 101 |

All twelve routed. After synthesis the L2 runs took 14 to 17 minutes and the flow runs 21 to 25, the first N6 runs beside a CI run and a release simulation set. Seeds 3 and 4 of N6 (runs KI to KL) ran after the others, so that four seeds of each image are reported on one tree. The L2 image uses 54,745 of 83,640 logic cells (65 %), 36,719 flip-flops, 1,173 distributed RAM slices, 139 of 208 EBRs and 165 I/O pins. The flow image uses 59,936 cells (71 %), 42,752 flip-flops, 1,525 distributed RAM slices, 139 EBRs and 165 I/O pins. Against run `pnr-r5` the second write stage and the head blocks add about 1,600 cells and 4,000 to 5,300 flip-flops.

rx_clk and sram_clk meet 120 MHz in all four runs and tx_clk in three, and the crossing check has no fault in any, so the shell now meets every clock in both L2 runs. tx_clk misses on run KC:

```
u_link_tx.u_fabric.u_framer.staged_count -> u_framer.space_for_two    8.55 ns, 6.84 routing
```

## core_clk

core_clk rose from 46.2 to 58.8 MHz in run `pnr-r5` to 55.0 to 63.9 MHz. In runs KA, KB and KC the worst path now runs from a head block's next stamp into the picker's stamp comparators and the grant tree, with one long wire from the head block, which the placer put beside its bank at the top or bottom edge, to the picker in the middle of the right half:

```
KA  bank[0].head.next_stamp (49,6) -> picker comparator (105,15): 10.69 ns routing, 15.97 ns in all
KB  bank[1].head.next_stamp (68,8) -> picker comparator (70,54):   9.90 ns routing, 15.66 ns in all
KC  bank[0].head.next_stamp (47,3) -> picker comparator (62,53):   9.62 ns routing, 15.98 ns in all
KD  lane_pair (stage)              -> bank[1].head.next_stamp:     16.46 ns routing, 18.17 ns in all
```

In run KA the median places of the 16 head blocks lie at rows 4 to 12 for banks 0 to 3 and rows 77 to 91 for banks 8 to 15, and the picker's at (99,54). The head blocks hold 9,544 cells and the picker 7,607 in the L2 image, so the grant loop between them spans the die. Run KD's worst path is the stage's pair flag into a head block, the broadcast that has no register of its own beside each head block.

## The head blocks' own registers (N6)

With the stage's bits registered beside each head block, core_clk rose to 67.11 to 69.40 MHz in L2 and 58.48 to 64.61 MHz in the flow image over four seeds each. The N6 images use 54,488 (L2) and 59,740 (flow) logic cells and 36,777 and 42,810 flip-flops. In seven of the eight N6 runs the worst core_clk path runs from a head block's stamps into the picker:

```
KE  bank[0].head.next_stamp -> picker.bank[6] quadrant flag    14.82 ns, 12.51 routing
KF  bank[0].head.next_stamp -> picker.bank[0] quadrant flag    14.75 ns, 12.52 routing
KG  bank[0].head.next_stamp -> picker.bank[12] quadrant flag   17.10 ns, 14.66 routing
KH  bank[0].head.next_stamp -> picker.bank[9] quadrant flag    15.89 ns, 13.58 routing
KI  bank[4].head.head_stamp -> picker.bank[4] quadrant flag    14.41 ns, 12.03 routing
KJ  bank[0].head.next_stamp -> picker.bank[13] quadrant flag   14.90 ns, 12.53 routing
KL  bank[9].head.next_stamp -> picker.bank[13] quadrant flag   15.48 ns, 13.04 routing
```

On run KK it is one wire from the stage's key register to the entry store of queue 12 (16.36 ns, 15.90 routing), which the entry store's own register was meant to give a whole cycle.

The head blocks moved towards the picker: in run KE their cells' median place is (72,54) and the picker's (101,54), and in run KH (80,53) and (110,53). In five of the eight the worst path starts at bank 0's head block, and why that block more often than another was not traced.

tx_clk misses on run KF (118.23 MHz), on the transmit framer's resend flag through five LUTs into the word select (8.46 ns, 6.96 routing). The shell meets every clock on the other seven N6 runs, and the crossing check has no fault on any of the eight.

The picture `img/pnr-l2-r6.png` shows run KE's placement and `img/pnr-flow-r6.png` run KH's, in the colours of run `pnr-r3`.

## What follows

The shell meets its clocks on ten of the twelve routes, and tx_clk's remaining paths are in the transmit framer's staging count and word select. core_clk is held by the grant loop between the head blocks and the picker. The head blocks need to sit beside the picker, which a region could do only if their 8,900 cells (L2, run KE) fit there with the picker's 7,600, or the loop needs a register stage, which changes the picker's rule for a bank granted in consecutive cycles.
