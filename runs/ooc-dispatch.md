# Bank queues and picker out of context

`le_dispatch` was synthesized alone by yosys (`read_slang`, then `synth_ecp5 -nowidelut`) and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F, CABGA554, speed grade 7, with `--out-of-context --freq 100 --placer static`. The target of 100 MHz is a third above the 75 MHz core clock. Seeds ran side by side, at most three at a time. The command is `flow/ooc_dispatch.sh <KEY_W> <seed> ...`, which prints the cell counts per unit, each seed's figures and the groups of endpoints later than 9.6 ns, and fails unless every seed's report reaches 100 MHz.

Runs 1 to 12 left the whole unit to the placer, which keeps the 16 queues together (the compact placement). From run 13 every seed is also placed spread: with `SPREAD=1`, `flow/ooc_dispatch_spread.py` holds each queue's entries to its bank's region of the split floorplan (`flow/floorplan.py`), as the full image places them, and the picker to a box in the middle of the die (x 55 to 104, y 25 to 65). It leaves the head blocks and the input stage to the placer. From run 15 the spread placement holds the grant block to its floorplan region instead of the picker's box, and `flow/ooc_dispatch.sh grant <seed> ...` places the grant block alone.

## Result

Both images meet 100 MHz on all three seeds of run 13, compact and spread. In the full images the dispatch still limits core_clk, at 64.54 MHz (flow) and 50.46 MHz (L2), as the section on the full image describes.

| Image | KEY_W | Seed | Compact (MHz) | Spread (MHz) |
|---|---|---|---|---|
| L2 | 60 | 1 | 106.51 | 105.09 |
| L2 | 60 | 2 | 104.67 | 104.72 |
| L2 | 60 | 3 | 111.59 | 106.20 |
| flow | 104 | 1 | 107.82 | 102.75 |
| flow | 104 | 2 | 108.28 | 107.48 |
| flow | 104 | 3 | 103.44 | 109.48 |

| Image | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|
| L2 | 26,904 | 7,829 | 960 |
| flow | 31,916 | 10,733 | 1,312 |

The margin is small. The spread flow seed 1 is 2.8 % above the target, and its worst path has 8.02 ns of routing against 1.71 ns of logic.

`TRELLIS_COMB` counts every LUT position that nextpnr uses, including the slices that hold LUT RAM. Out of context the ports are not timed, so paths from `enq_*`, `tok_*` and `allow` are checked only in the full build.

## Resources against the estimate

Counts are from the synthesized netlist of run 13, split by instance name. A `CCU2C` holds two LUTs and a `TRELLIS_DPR16X4` four LUTs of storage, which the LUT-equivalent column adds to the LUT4 count. The output selects of the entry stores are named after the ports they drive and are counted with the stores.

| Unit | Image | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalent | Estimate |
|---|---|---|---|---|---|---|---|
| 16 entry stores | L2 | 5,632 | 0 | 704 | 5,552 | 8,448 | |
| 16 entry stores | flow | 8,448 | 0 | 1,056 | 8,368 | 12,672 | |
| 16 head blocks | L2 | 6,051 | 96 | 256 | 1,504 | 7,267 | |
| 16 head blocks | flow | 6,393 | 96 | 256 | 1,504 | 7,609 | |
| 16 queues | L2 | | | | | 15,715 (982 a queue) | 7,200 |
| 16 queues | flow | | | | | 20,281 (1,268 a queue) | 7,200 (about 658 a queue) |
| picker | both | 2,311 | 2,160 | 0 | 256 | 6,631 | 9,000 |
| stage and admission | L2 | 1,132 | 0 | 0 | 517 | 1,132 | |
| stage and admission | flow | 874 | 0 | 0 | 605 | 874 | |

A queue entry is the key, the 25 bits of `qmeta_t` and a 13-bit tag (12-bit stamp and the same-bucket flag). Even and odd positions sit in two RAMs so that two entries can be written and two neighbours read per cycle, which puts a two-way select in front of every written bit and behind every bit read into the fetch registers. The tags are kept in two further copies because the picker needs the stamps and flags of head + 1 to head + 4 in one cycle. The picker's comparators are 360 subtractions of 12 bits on carry chains. Against run 12 the queues grew by 428 LUT equivalents (L2) and 843 (flow) and by about 4,450 flip-flops in the flow image, which are the entries registered beside each queue and the two parts registered as read. The admission's load counts took the stage from about 150 LUT4 to 874 (flow) and 1,132 (L2). Both units are larger than the plan's figures, and the queues most of all. Nothing was cut to meet the estimate.

## Changes between runs

Runs 1 to 7 placed the 60-bit image only, and later runs placed the seeds listed. The figures are in MHz for seeds 1, 2 and 3 in that order.

| Run | Change | 60-bit | 104-bit | COMB, 60-bit |
|---|---|---|---|---|
| 1 | first version, inferred LUT RAM | 78.82 | | 19,845 |
| 2 | pair, next stamp and next presence registered | 59.41 / 65.66 / 66.94 | | 22,703 |
| 3 | explicit LUT RAM cells, both matrix triangles | 72.29 / 68.99 / 72.64 | | 23,711 |
| 4 | one bit per queue for the stage targets, thresholds | 80.04 / 82.94 / 82.76 | | 23,186 |
| 5 | tail compared a cycle early, allow out of the tree | 94.06 / 95.91 / 90.10 | | 23,840 |
| 6 | kept nets for a three-level tree | 98.04 / 96.49 / 99.91 | | 24,754 |
| 7 | stage write bits straight to the picker | 94.61 / 95.99 / 92.04 | | 24,481 |
| 8 | hand-placed tree and matrix muxes | 101.30 / 104.70 | 97.35 | 24,607 |
| 9 | occupancy thermometer | | 95.48 / 83.77 / 98.03 | |
| 10 | hand-placed next-state selects, two LUTs a bit | 106.38 | 101.85 / 107.09 | 26,070 |
| 11 | one select LUT a bit with allow as enable | 100.97 | 97.57 / 106.86 | 25,481 |
| 12 | first flag registered per queue | 101.49 / 104.47 / 100.63 | 105.53 / 102.92 / 106.29 | 25,445 |
| 13 | entries registered beside each queue, head blocks, own stamps, load count | 106.51 / 104.67 / 111.59 | 107.82 / 108.28 / 103.44 | 26,904 |

**Run 1.** The pair decision and the stamp of the next head were read combinationally from the tag RAM. The worst path ran from the read pointer through the address adder, the RAM, the pair select and a 3 ns route to a 12-bit comparator in the picker:

```
Info:   clk-to-q  0.46  0.46 Source bank[0].queue.read_ptr_TRELLIS_FF_Q_3.Q
Info:    routing  3.09  8.21 Net bank[0].queue.odd_tag.0.0_DO_2_LUT4_C_Z[1] (66,11) -> (74,40)
Info:      setup  0.00 12.69 Source picker.ahead_TRELLIS_FF_Q_112.DI
```

**Run 2.** The pair flag, the next head's stamp and its presence became registers, prepared for each pop size (none, one, two) from the tags of head + 1 to head + 4 and selected by the grant. yosys then merged the registered read addresses into synchronous read ports of the inferred LUT RAM, which put the pointer update and the RAM read back into one cycle after the grant.

**Run 3.** The LUT RAM is instantiated as `TRELLIS_DPR16X4` cells, which keeps the address registers. The picker stores both triangles of the age matrix with the head-valid terms folded in, so every leaf of the grant tree is one flip-flop. The worst path moved to the input stage: a bank decode and the occupancy adders fed the picker.

**Run 4.** The stage holds each lane's target as one bit per queue, and occupancy tests became thresholds. The worst path was now the same-bucket compare of the stage against each queue's tail, feeding the pair candidates.

**Run 5.** Each lane entering the stage is compared one cycle early with the tail that the queue will have once the stage is written, and allow was taken out of the grant tree. The worst paths were now the grant loop itself, with the tree mapped to five levels.

**Runs 6 and 7.** Keep attributes on the tree's groups gave three levels, but the mapper still shared the queues' `allow && chosen` term with the matrix update, and the final grant LUT was placed beside a queue, so every loop crossed the die twice:

```
Info:      logic  0.21  6.45 Source bank[8].queue.pop_LUT4_Z.F
Info:    routing  2.85  9.30 Net pop[8] (61,17) -> (84,40)
Info: 10.20 ns, 6 logic steps
```

Synthesizing with `-noflatten` did not separate the units, because `read_slang` elaborates the whole design into the one module `le_dispatch`.

**Run 8.** The grant tree (three levels) and the two-level matrix muxes are hand-placed `LUT4` cells. The 60-bit image met 100 MHz on seeds 1 and 2. The 104-bit image reached 97.35 MHz, limited by the occupancy comparators in the admission logic.

**Run 9.** Occupancy became a thermometer register per queue, which removed every comparator from the admission and pair paths. The 104-bit image reached 95.48, 83.77 and 98.03 MHz. The mapper saw the hand-placed `chosen` outputs as early inputs and buried them several levels deep in the queue's next-state logic:

```
Info:    routing  3.60  8.20 Net chosen[13] (77,55) -> (42,28)
Info:      logic  0.21  8.41 Source bank[13].queue.pop_LUT4_Z.F
Info:    routing  3.20 11.61 Net bank[13].queue.kept_LUT4_C_D[1] (42,28) -> (82,41)
```

**Runs 10 and 11.** Every register that a pop changes, in the queues and in the picker, takes its next value from one hand-placed LUT4 with `chosen` on its fastest input, the value without a pop and the value with one as data. Run 10 used a second LUT per bit to fold in allow. Run 11 gives allow to the same LUT as an enable, which saved about 800 LUT4 in the 60-bit queues. A grant now passes three LUT levels of tree and then one LUT level before each queue register, or two before each matrix bit. Run 11 missed on the 104-bit seed 1 at 97.57 MHz, from the registered same-bucket compare through the first flag and the pair candidates to the next stamp.

**Run 12.** Each queue registers the flag of the first lane entering it directly, so the flag is one register instead of a select between two. On the 104-bit seeds the worst paths are no longer in the grant loop. On seed 2 it is the route of a queue's next-head stamp to a comparator in the picker, and on seed 1 the admission logic:

```
Info:   clk-to-q  0.46  0.46 Source bank[8].queue.next_stamp_TRELLIS_FF_Q.Q
Info:    routing  4.18  4.64 Net next_stamp[98] (82,32) -> (99,68)
Info:      logic  0.21  9.59 Source picker.row[3].column[8].select[0].out_lut.lut.F
Info: 2.50 ns logic, 7.21 ns routing
```

On the 60-bit seed 2 the worst path is the grant loop: three levels of tree and two of matrix mux, with most of the time in routing across the picker.

```
Info:   clk-to-q  0.46  0.46 Source picker.bank[10].quads[2].own_quad.none_lut.d_TRELLIS_FF_Q.Q
Info:    routing  2.36  8.10 Net chosen[10] (85,51) -> (87,32)
Info:      setup  0.00  9.57 Source picker.bank[10].quads[1].other_quad.none_lut.d_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 8.07 ns routing
```

**Run 13.** The queues were split into head blocks and entry stores, and every wire that crosses from the middle of the die to a queue beside its bank was given a cycle of its own, as the next section describes. Compact, the worst paths run from a head's next stamp through the picker's comparator and matrix muxes, and on the L2 seeds 1 and 2 within one head block, from its tag read address through the tag RAM and the pair select to its next stamp:

```
Info:   clk-to-q  0.46  0.46 Source bank[15].head.advance.lane[43].mux.b_TRELLIS_FF_Q.Q
Info:    routing  0.66  2.57 Net bank[15].head.part[0].tags[0].ram.column[3].ram_DO[1] (46,52) -> (46,50)
Info:    routing  1.44  9.22 Net bank[15].head.state_pop[5] (49,55) -> (60,52)
Info:      setup  0.00  9.55 Source bank[15].head.next_stamp_TRELLIS_FF_Q_2.DI
Info: 2.33 ns logic, 7.22 ns routing
```

## Queues beside their banks

In the full image each queue is placed beside its bank, whose logic its fetch registers feed, and the banks lie in four rows of four over the die. The input stage, the stamp register and the admission are each one block, which drives all 16 queues. In run 12 one cycle carried such a register to every queue and on through logic: the stamp into each queue's next-stamp select, the staged key and metadata through the two-way select into the entry RAMs, the tags into the tag RAMs, and the fill of every queue back into the admission. Placed compact these wires were short. In the full flow image, placed and routed before this change, core_clk reached 49.05 MHz, and all 377 endpoints later than 12.93 ns were in the dispatch, the worst at 20.39 ns from the stamp register to a queue's next stamp. The L2 image reached 51.44 MHz.

Held as in the full image, run 12's RTL shows the same picture out of context, at 60.05 to 63.38 MHz in the flow image and 67.00 to 72.13 MHz in L2. On the flow seed 1 it reached 63.16 MHz with 49 endpoints late. The worst is the admission gathering the fill of every queue, followed by `tok_ready` (13.38 ns), 13 queue next-stamp registers (11.43 ns) and the picker's quadrant flags (10.39 ns):

```
Info:   clk-to-q  0.46  0.46 Source enq_ready_TRELLIS_FF_Q.Q
Info:    routing  2.18  2.64 Net enq_ready (82,66) -> (42,66)
Info:    routing  2.60  11.95 Net bank[9].queue.advance.lane[39].mux.b_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_LUT4_D_C_LUT4_D_Z[3] (61,57) -> (83,33)
Info:    routing  2.13  14.30 Net bank[3].queue.advance.lane[39].mux.b_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z[3] (83,33) -> (83,66)
Info: 2.33 ns logic, 13.50 ns routing
```

Run 13 makes four changes:

- Entries spend a cycle in the input stage and a second in registers beside their queue, from which the entry RAMs are written. The queue's copy of the write bits is kept, because synthesis would otherwise merge it with the stage's copy in the middle.
- Each queue is split into a head block (`le_bank_queue_head`), with the stamps, same-bucket flags, pointers, occupancy and tag RAMs that the picker and a pop need every cycle, and an entry store (`le_bank_queue`) beside its bank. The head block sends the read address and the odd-head bit to the store, which registers both RAM parts as read and puts them in order behind the registers.
- Each head block counts write cycles in its own copy of the stamp, advanced by a one-bit write flag, so no stamp register drives all 16 queues.
- The admission counts each queue's load from the entries it accepts and from the fetch registers, which show the pops a cycle late, so it reads no queue state. Simulation checks in every cycle that the count equals the entries held, written or staged plus last cycle's pops.

An entry can now be granted three cycles after it is accepted instead of two. The specification's latency table gives the queue and picker wait one more cycle, 413 ns, and the total 1,267 ns.

| Image | Seed | Run 12, compact | Run 12, spread | Run 13, compact | Run 13, spread |
|---|---|---|---|---|---|
| L2 | 1 | 101.49 | 69.20 | 106.51 | 105.09 |
| L2 | 2 | 104.47 | 72.13 | 104.67 | 104.72 |
| L2 | 3 | 100.63 | 67.00 | 111.59 | 106.20 |
| flow | 1 | 105.53 | 63.16 | 107.82 | 102.75 |
| flow | 2 | 102.92 | 63.38 | 108.28 | 107.48 |
| flow | 3 | 106.29 | 60.05 | 103.44 | 109.48 |

Spread, the worst path of the flow seed 1 runs from the stage's pair flag, which still reaches all 16 head blocks, to the next stamp of bank 0's head. The placer put that head block at (47,12), beside its bank rather than by the picker:

```
Info:   clk-to-q  0.46  0.46 Source lane_pair_TRELLIS_FF_Q.Q
Info:    routing  3.39  3.85 Net lane_pair (68,50) -> (47,12)
Info:    routing  1.87  9.40 Net bank[0].head.state_pop[7] (54,16) -> (57,31)
Info:      setup  0.00  9.73 Source bank[0].head.next_stamp_TRELLIS_FF_Q_7.DI
Info: 1.71 ns logic, 8.02 ns routing
```

The same flag starts the worst path of the spread L2 seed 1 (9.52 ns). Each head block could compare the staged lanes itself and keep its own pair flag, as it already does for the first lane's flag, which would remove this broadcast. That was not done, because every seed met the target without it.

## Full image

Both images were placed and routed with run 13's dispatch, one seed each, as `make build/pnr/<image>-s1.config` does it (floorplan `split`, static placer, router2). Endpoints are counted from the report's detailed net timing, core_clk only, later than 12.93 ns (13.33 ns less 0.4 ns of setup).

| Image | core_clk before (MHz) | core_clk, run 13 (MHz) | Late endpoints | In the dispatch | Worst (ns) |
|---|---|---|---|---|---|
| L2 | 51.44 | 50.46 | 221 | 189 | 19.82 |
| flow | 49.05 | 64.54 | 154 (377 before) | 140 | 15.49 |

The flow image gained 15.5 MHz, but neither image meets 75 MHz, and the L2 image did not gain. In both the placer put the input stage beside the lanes on the left (median x 25 and 32), the picker at the right edge (median x 101 and 109, spread from x 55 to 124), and the head blocks wherever it found room between them, seven of the 16 right of x 100 in either image. So the broadcasts from the stage still cross the die. In the flow image the worst path is a staged key bit with nothing else in its cycle:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_dispatch.stage_key_TRELLIS_FF_Q_41.Q
Info:    routing  15.03  15.49 Net u_core.u_dispatch.stage_key[144] (21,59) -> (69,14)
Info:      setup  0.00  15.49 Source u_core.u_dispatch.bank[2].queue.lane_entry_TRELLIS_FF_Q_169.M
```

In the L2 image it is the stage's pair flag into the next-stamp logic of bank 3's head block, placed at the right edge:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_dispatch.lane_pair_TRELLIS_FF_Q.Q
Info:    routing  12.04  12.50 Net u_core.u_dispatch.lane_pair (42,54) -> (114,12)
Info:      setup  0.00  19.82 Source u_core.u_dispatch.bank[3].head.next_stamp_TRELLIS_FF_Q_1.DI
Info: 2.12 ns logic, 17.69 ns routing
```

The spread placement out of context does not show this, because it leaves the whole die to the dispatch. What remains is placement as much as logic: every head block must take what it uses from the stage through registers of its own, as the entry stores do, the pair flag included, and the stage, the head blocks and the picker must be kept together near the middle of the die, or the stage's broadcast must get a second register level on its way to the stores.

Holding the stage and the head blocks in one region of the die was tried on the L2 image, seed 1, with a changed copy of the floorplan hook that was not kept. With the picker as well in x 45 to 85, y 25 to 70, the placer could not legalise. With the picker in x 38 to 92, y 18 to 78, and without it in x 45 to 85, y 25 to 70, the placer's core_clk estimates were 67.37 and 65.08 MHz against 66.71 MHz without the region, but the router's overuse grew to 5,566 and 4,630 wires by its 40th iteration, where the run without the region was down to 27 and converged after 79. Both were stopped at the 43rd iteration. A region alone crowds the middle of the die, so the next step is in the RTL.

## Head blocks' own registers

**Run 14.** In the full L2 image of run 13 the worst path began at the stage's pair flag, which went straight to all 16 head blocks, and the head blocks also compared the staged metadata with their tails in the stage cycle. The placer put the stage by the lanes and several head blocks at the right edge, so these wires crossed the die inside a cycle that also held logic. Each head block now registers what it takes from the stage beside itself, as the entry stores already did: the two write bits, the first lane's same-bucket flag, the pair flag and the write-cycle flag that advances its stamp. The tails move to the input stage, which keeps each queue's last accepted entry and compares the first arrival for that queue with it in the arrival cycle, so the stage sends each head block five flag bits instead of both lanes' metadata. The copies carry `keep`, because all 16 head blocks register the same pair and write-cycle flags and synthesis would merge them. The output of the comparison is registered in the stage and again in the head block, so the flag is in place in the write cycle as before and the latency is unchanged (grant from c + 3).

Spread out of context (MHz):

| Image | Seed | Run 13 | Run 14 |
|---|---|---|---|
| L2 | 1 | 105.09 | 105.82 |
| L2 | 2 | 104.72 | 107.55 |
| flow | 1 | 102.75 | 110.05 |
| flow | 2 | 107.48 | 105.90 |

The L2 unit takes 26,754 TRELLIS_COMB and 7,886 TRELLIS_FF against 26,904 and 7,829 in run 13, and the flow unit 31,695 and 10,790 against 31,916 and 10,733. On the L2 seed 1 the worst path now runs from a head block's next stamp into the picker, one of the picker's own inputs from the head blocks:

```
  9.45 ns, 14 logic steps, 6.95 ns routing, bank[12].head.next_stamp_TRELLIS_FF_Q_3 -> picker.bank[12].quads[1].other_quad.none_lut.c_TRELLIS_FF_Q
```

On the other three seeds the worst path lies within one head block, from a registered pop select through the pair select to its next stamp, and no endpoint is later than 9.6 ns:

```
seed 1: 110.05 MHz met, COMB 31695, FF 10790, RAMW 1312
  9.09 ns, 9 logic steps, 6.76 ns routing, bank[10].head.advance.lane[43].mux.b_TRELLIS_FF_Q -> bank[10].head.next_stamp_TRELLIS_FF_Q_8
  0 of 41277 endpoints later than 9.60 ns
```

Three rows of the unit testbench's planted bugs were on lines that moved and were re-aimed at the same faults: the tail's lookup test dropped from the stage's comparison, the head block given the arrival bits instead of the staged ones (written in the stage cycle), and a head block's stamp advanced by its own staged bits. All 12 rows are caught (`mutants: 12 passed, 0 failed`). Seeds 1 to 3 of 100,000 cycles passed at both widths, the core testbench with the real dispatch passed 9 of 9 for both images, `make sim-ci` passed every scenario with worst latencies of 1,326 to 1,656 ns, and `make lint`, `make mutants`, `make docs` and `make tb-icarus` passed.

The full L2 image with run 14's dispatch was placed and routed on seed 1 as in the previous section. core_clk rose from 50.46 to 61.01 MHz, and the endpoints later than 12.93 ns fell from 221 to 84, of which 67 are in the dispatch (189 before):

| Late endpoints | Count | Worst (ns) |
|---|---|---|
| picker quadrant flags (`none_lut` inputs) | 50 | 16.39 |
| admission load counts | 13 | 13.77 |
| entry stores' registered lanes | 3 | 13.24 |
| head block write-cycle flag | 1 | 13.10 |

No path from the stage's pair flag or metadata is late any more. The limit is now the picker's own inputs from the head blocks: the worst path is a head block's next stamp, placed at (53,13) in the upper half, into the picker's comparator at (59,52):

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_dispatch.bank[0].head.next_stamp_TRELLIS_FF_Q_9.Q
Info:    routing  10.96  11.42 Net u_core.u_dispatch.next_stamp[9] (53,13) -> (59,52)
Info:      setup  0.00  16.39 Source u_core.u_dispatch.picker.bank[8].quads[0].other_quad.none_lut.a_TRELLIS_FF_Q.DI
Info: 2.31 ns logic, 14.08 ns routing
```

The head blocks are still left to the placer, which spreads them between the stage and the entry stores, so `head_stamp`, `next_stamp` and `next_valid` cross up to half the die into the picker's comparators. The same route left rx_clk at 95.20 MHz against 120 MHz, which was not examined. The router needed 194 iterations to clear its overuse.

Run 14 was placed spread out of context on seeds 1 and 2 only, and not compact. The full image was routed on one seed, and the flow image was not placed.

## Grant block

**Run 15**, on commit 306569c. In the full images of run `pnr-r6` core_clk reached 67.1 to 69.4 MHz (L2) and 58.5 to 64.6 MHz (flow), limited on seven of eight routes by the grant loop between the head blocks, which the placer kept near the entry stores and banks, and the picker in the middle of the die, with 12.0 to 14.7 ns of routing. The eighth route was limited by one 15.9 ns wire from the stage's key register to an entry store. Out of context the spread dispatch of run 14 met 100 MHz because it left the whole die to the dispatch, so it did not show either path.

The head stores now sit with the picker and the age matrix in one module, `le_dispatch_grant`, and the floorplan holds that module to columns 47 to 81 of rows 17 to 92, so the whole loop lies in one box. The head stores no longer send a read address to the entry stores. Each entry store keeps its own read pointer and follows the grants through a pop command registered in its head store, a cycle behind, so the fetch moves from G + 1 to G + 2 and the route's gather lag from 7 to 8. The stage's entries reach the entry stores through one register per quarter of the die, so no wire from the stage spans more than half the die, and the entry store is written a cycle after its head store. The admission counts pops from the pop commands, which come at the time the fetches came before, so its room tests are unchanged. The new input `single` and `allow` enter a grant enable per queue, computed beside the grant tree's last LUT, which the matrix muxes, the head presence and the head stores take on a spare LUT input. Allow therefore left the picker's outcome logic, and the picker went from 2,311 LUT4 in run 13 to 1,970.

The grant block was placed alone, with every port registered in a wrapper (`flow/ooc_grant.sv`) whose registers are held to the block's region like the rest, so the paths from the ports (the stage's flags, allow, single, reset) and to them (the pop commands) are timed inside the region. The wires from the stage into the block and from the pop commands to the entry stores are register to register with no logic, and are timed only in the full build. The block has no key bits and no `KEY_W` parameter, so one netlist stands for both images. Seeds 1 to 3 ran two at a time with one thread each and nextpnr's default router:

| Seed | MHz | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Endpoints later than 9.6 ns |
|---|---|---|---|---|---|
| 1 | 109.73 | 14,608 | 1,637 | 256 | 0 of 7,824 |
| 2 | 114.09 | 14,608 | 1,637 | 256 | 0 of 7,824 |
| 3 | 115.92 | 14,608 | 1,637 | 256 | 0 of 7,824 |

The worst paths are the picker's own, from a head store's next stamp through a comparator's carry chain and the two matrix muxes (seeds 1 and 3), or from one matrix bit through the tree into another (seed 2). The wrapper adds 69 flip-flops and no logic cells. On seed 1 the stamp crosses 30 rows of the box:

```
Info:   clk-to-q  0.46  0.46 Source grant.bank[2].head.next_stamp_TRELLIS_FF_Q_6.Q
Info:    routing  3.82  4.28 Net grant.next_stamp[29] (52,78) -> (63,48)
Info:    routing  0.84  8.78 Net grant.picker.row[2].column[12].select[0].by_j[1] (60,50) -> (59,52)
Info:      setup  0.00  9.11 Source grant.picker.bank[12].quads[0].other_quad.none_lut.c_TRELLIS_FF_Q.DI
Info: 2.23 ns logic, 6.88 ns routing
```

Cells of the head stores and picker, from the synthesized netlists (LUT4 equivalents count a `CCU2C` as two LUT4 and a `TRELLIS_DPR16X4` as four):

| Unit | Run 13 (LUT4 / CCU2C / DPR16X4 / FF) | Run 15 | LUT4 equivalents, run 13 | Run 15 |
|---|---|---|---|---|
| 16 head stores | 6,051 / 96 / 256 / 1,504 | 5,083 / 96 / 256 / 1,312 | 7,267 | 6,299 |
| picker | 2,311 / 2,160 / 0 / 256 | 1,970 / 2,160 / 0 / 256 | 6,631 | 6,290 |
| grant block, full L2 netlist | | 7,436 / 2,256 / 256 / 1,568 | | 12,972 |
| grant block, full flow netlist | | 7,349 / 2,256 / 256 / 1,568 | | 12,885 |

The head stores shrank by the read address and its six state bits. The block is still far larger than a box of about 10,000 logic cells could hold with a quarter of it free, because 4,320 of its LUT4 equivalents are the picker's 360 twelve-bit comparators and 6,299 are the head stores, whose four tag reads, bypasses and pop selects on every stamp bit were not cut. The box was therefore sized to the block: it holds 19,600 logic cells, of which the block takes 74.5 %. The floorplan's fill check was seen to fail on the first box tried, columns 52 to 78:

```
RuntimeError: ooc_dispatch_spread grant block: 14608 logic cells in 15120 sites of (52, 17, 78, 92), more than 80 %
```

The box overlaps the inner slack columns of the bank regions of columns 1 and 2 by 14 and 18 columns, which those banks' logic shares. How the router copes with that in the full image is not known until the images are placed.

**Checks.** The unit testbench takes the fetch at G + 2, drives `single` at random in a quarter of its phases, expecting only the oldest head's grant in those cycles, and checks the admission after the cycle's fetches. Seeds 1 to 3 of 100,000 cycles passed at both widths. Simulation checks in the RTL compare, every cycle and through resets, each entry store's count and read and write pointers with those its head store had a cycle earlier, and check at the entry RAMs' ports that every position read by a pop command was written in an earlier cycle. With the entry RAMs written a cycle late in a copy of the RTL, the check stopped the testbench at the first read (`pop command reads position 2 before its entry is written (margin -1)`). In the unmodified run of seed 1 (20,000 cycles) 10,550 of 18,979 reads were at the margin of exactly one cycle, none below it. `make lint` and `make sim-ci` passed, with worst latencies of 1,368 to 1,632 ns per scenario, and `make synth` built both images.

`tb/unit/dispatch/run.sh mutants` catches all 14 rows (`mutants: 14 passed, 0 failed`). Five rows were re-aimed at the moved lines: the head store advanced with its enable tied high, the admission's room tests and its pop count taken from the pop commands, the grant block given the arrival bits instead of the staged ones, and a head store's stamp advanced by its own staged bits. Two rows were added:

| Planted bug | First error |
|---|---|
| `single` ignored by the grant enable | cycle 89: fetch 1008, expected 1000 |
| entry stores written from the arrival bits, a cycle early | `entry store 9 holds 2 from 0 to 2, its head store held 0 from 0 to 0` |

A pair formed before its second entry is written is now caught first by the margin check (`pop command reads position 1 before its entry is written (margin -1)`).

Not checked: the full images were not placed with this RTL. The spread placement of the whole dispatch (entry stores beside their banks, the quarter registers and the stage left to the placer) was not run for run 15, so the quarter registers' wires and the pop commands' wires to the entry stores have no figure yet. The head stores' `keep` copies and own stamps were left as they were, although the block now keeps them together and one copy could serve all 16.

## Unit testbench

`tb/unit/dispatch/run.sh <KEY_W> <seed> <cycles>` builds `tb/unit/dispatch/le_dispatch_tb.sv` in Verilator and checks every cycle against a model of the queues: the exact grant set (oldest heads by acceptance cycle, ties to the lower bank, two whenever two queues can be granted), every fetched entry and its pair against the queue order, `enq_ready` and `tok_ready` against the admission rule, and at the end that every accepted entry was fetched once. The model takes an entry accepted in cycle c as grantable from c + 3. On the RTL of run 13, seeds 1, 2 and 3 of 100,000 cycles passed at both widths, and so did seed 21 of 300,000 cycles, shown here for the 104-bit image:

```
hot bucket drain: 16 queued, 16 lookups in 8 fetches
accepted 355457 (tokens 10382), fetches 266833, pairs 88624, stall cycles 45468
cycles of one hot bucket at full rate without a stall 10150
cycles with two or more grantable heads and allow high 55279, cycles with two grants 55279
le_dispatch_tb: 1 passed, 0 failed
```

The stimulus follows `enq_ready`, so these counts are not those of run 12 on the same seed, which accepted 377,052 entries with 37,234 stall cycles. An entry now counts against its queue's room for one cycle more before it can leave, which is the likely cause of the extra stalls in the phases that hold allow low or crowd a few banks. It was not measured phase by phase. One hot bucket at two lookups per cycle still never stalled the lanes.

`tb/unit/dispatch/run.sh mutants` plants one bug at a time in a copy of the RTL and fails unless the testbench catches each. The rows of run 12 were aimed at the same faults in the new files, and four rows were added for the new logic:

| Planted bug | First error |
|---|---|
| stamp order reversed in the picker's comparison | cycle 6207: fetch 0028, expected 0009 |
| a head written into an empty queue taken as older than a queued head | cycle 2178: fetch 1080, expected 0088 |
| a grant tree LUT that lets two older heads through | cycle 1223: fetch 0d00, expected 0500 |
| a pair formed before its second entry is written | cycle 1768: bank 12 fetch_pair 1, expected 0 |
| same-bucket flag set behind an entry that is not a lookup | cycle 37: bank 10 fetch_pair 1, expected 0 |
| queue state advanced on a grant with allow low | at 95 ns: admission counts 8 in queue 9, which holds 6 and popped 0 |
| admission leaves room for one entry instead of two | cycle 61: enq_ready 1, expected 0 |
| a waiting token does not drop enq_ready | cycle 32: enq_ready 1, expected 0 |
| head block written in the stage cycle, before the entry store | at 75 ns: admission counts 4 in queue 9, which holds 6 and popped 0 |
| admission count takes a pair's fetch as one pop | at 195 ns: admission counts 15 in queue 9, which holds 12 and popped 2 |
| a queue's stamp advanced by its own writes only | cycle 6207: fetch 0028, expected 0009 |
| entry store takes lane 1 only when lane 0 is staged | cycle 32: bank 0 meta0 0000000, expected 0e01301 (id 23) |

```
mutants: 12 passed, 0 failed
```

Three rows are caught first by the RTL's own check of the admission count, which stops the simulation, rather than by the testbench's model.

The core testbench with the real dispatch (`tb/unit/core/run.sh l2 real` and `flow real`) passed 9 of 9 at both widths, and `make sim-ci` passed every scenario, with worst latencies of 1,335 to 1,656 ns per scenario. `make lint` and `make pack` passed for both images, and `make mutants` caught its five rows.

## Not checked

The full images were placed and routed on one seed each, and their figures from before this change come from an earlier run on an older tree. The spread placement holds the entry stores where the full image puts them, but it holds the picker in the middle of the die, where the full image's placer did not put it, and it leaves the whole die to the dispatch. The ports are not timed out of context, so the paths from `enq_*`, `tok_*` and `allow`, and from the fetch registers to the banks, are checked only in the full build. The router was nextpnr's default, not router2 as in the full build. Only seeds 1 to 3 were run, for run 12's RTL placed spread as well. The testbench ran in Verilator only.
