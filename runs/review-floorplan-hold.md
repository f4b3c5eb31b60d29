# review-floorplan-hold: review of the bank boxes, the pre-route hold passes and the core reset copies

The tiles floorplan with `make regions`, the two pre-route hold passes with the hold check, and the core reset synchronizer with its crossing check were read by a reviewer who had no part in them, against the routes of run `pnr-r16` and the region dump of run `pnr-r13`. No place and route was run for the review.

## Findings

| Finding | Severity | Case | Outcome |
|---|---|---|---|
| 1. The bank boxes of EBR row 22 share rows 10 to 16 of columns 60 to 103 with SRAM A's regions, 264 logic tiles, although the script said no tile lay in two regions | medium | 558 (L2) and 665 (flow) bank cells placed there beside 22 SRAM A cells | comments and specification corrected; the floorplan is unchanged |
| 2. 38 to 63 bank cells per route lie outside their bank's box | medium | most are DIB flops the pre-route pass moved to the nearest free site in any region (`g_bank[12]...local_word_TRELLIS_FF_Q_9` at X25/Y84, in the link region), the rest LUTs the placer left outside | listed; the pass is unchanged |
| 3. `make regions` counted each LUT RAM's write slice twice, once as its two RAMW_BLOCK logic cells and again through a weight of 2 on the write port | medium | the L2 dump of pnr-r13 reported 60,831 logic cells against the true 58,039 | fixed: the logic count stands alone, and write ports are counted against the one site of each tile |
| 4. The region count pools the sites of a group of tiles | medium | 12 LUT RAMs in a 10-tile box and 7 flops on 7 clocks in one tile both passed | the first is now caught by the write-port count; control sets stay outside the method, as the specification now says |
| 5. The reference route of pnr-r16 was made by the first form of the LUT RAM pass, which no commit holds | medium | its log lines match no committed `hold_move.py` | the reference was placed again with the scripts of commit 381cf7a, and its placement file is byte for byte the same (below) |
| 6. The LUT RAM pass does not see a flop that drives WRE, a pin of the RAM's logic cells | low | worst WRE hold slack 0.302 ns, with a database hold of zero | docstrings narrowed to write address and data |
| 7. A reset synchronizer endpoint missing from the routed report would not fail the crossing check, because reset rows are reported and not judged | low | in every route of pnr-r16 all eight core reset flops were in the report | listed |
| 8. The EBR sites of banks 0, 4, 8 and 12 lie under the link region, and the first EBR of banks 1, 5, 9 and 13 in the columns of the bank to their left, and the DIB pass leaves two rows where the comment gave three | low | as stated | comment corrected |

Checked with no fault: the EBR rows, sites and bel names against the Trellis tile grid, slice legality after the hold moves in the L2 seed 1 and flow seed 1 placements (no slice with mixed clock, LSR, CE or mode), the shell comparisons, the ten worst hold paths of each clock (plain flop-to-flop paths at 0.092 to 0.094 ns, and I/O register resets at 0.375 ns), and the reset synchronizer, whose three stages and five copies are all kept in both netlists and release in the same cycle.

## Reference placement again

The L2 seed 1 reference was placed again from the same netlist with the committed scripts (commit 381cf7a) and stopped once routing had started.

```
hold move: 1082 DIB flops, 863 moved, 11 left
hold move: 889 LUT RAM write flops, 16 moved, 0 left
cmp repro/l2-s1.place pnr/l2-s1.place: identical (md5 f92af4bf0444577b9c9eda2959bf62aa)
```

The shell that the seven locked routes copied is therefore the one the committed scripts give.

## Not covered

Slice legality and the split of out-of-box cells were checked on two of the eight routes. Whether a hold move ever worsens setup was not shown either way; the core_clk critical paths of L2 seed 1 and flow seed 1 pass through no moved flop. The crossing check's netlist tracing and the self-tests were not run by the review. The changed region count was run on the dumps of run `pnr-r13`, where all three counts pass for both images.
