# Bank queues and picker out of context

`le_dispatch` was synthesized alone by yosys (`read_slang`, then `synth_ecp5 -nowidelut`) and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F, CABGA554, speed grade 7, with `--out-of-context --freq 100 --placer static`. The target of 100 MHz is a third above the 75 MHz core clock. Seeds ran side by side, at most three at a time. The command is `flow/ooc_dispatch.sh <KEY_W> <seed> ...`, which prints the cell counts per unit and each seed's figures, and fails unless every seed's report reaches 100 MHz.

## Result

Both images meet 100 MHz on all three seeds of run 12.

| Image | KEY_W | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| L2 | 60 | 1 | 101.49 | 25,445 | 4,505 | 960 |
| L2 | 60 | 2 | 104.47 | 25,445 | 4,505 | 960 |
| L2 | 60 | 3 | 100.63 | 25,445 | 4,505 | 960 |
| flow | 104 | 1 | 105.53 | 30,302 | 6,001 | 1,312 |
| flow | 104 | 2 | 102.92 | 30,302 | 6,001 | 1,312 |
| flow | 104 | 3 | 106.29 | 30,302 | 6,001 | 1,312 |

The margin is small. The L2 seed 3 is 0.6 % above the target, and its worst path has 8.02 ns of routing against 1.9 ns of logic.

`TRELLIS_COMB` counts every LUT position that nextpnr uses, including the slices that hold LUT RAM. Out of context the ports are not timed, so paths from `enq_*`, `tok_*` and `allow` are checked only in the full build.

## Resources against the estimate

Counts are from the synthesized netlist of run 12, split by instance name. A `CCU2C` holds two LUTs and a `TRELLIS_DPR16X4` four LUTs of storage, which the LUT-equivalent column adds to the LUT4 count.

| Unit | Image | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalent | Estimate |
|---|---|---|---|---|---|---|---|
| 16 queues | L2 | 11,447 | 0 | 960 | 4,016 | 15,287 (955 a queue) | 7,200 |
| 16 queues | flow | 14,190 | 0 | 1,312 | 5,424 | 19,438 (1,215 a queue) | 7,200 (about 658 a queue) |
| picker | both | 2,311 | 2,160 | 0 | 256 | 6,631 | 9,000 |
| stage and admission | L2 | 149 | 6 | 0 | 233 | 161 | |
| stage and admission | flow | 151 | 6 | 0 | 321 | 163 | |

A queue entry is the key, the 25 bits of `qmeta_t` and a 13-bit tag (12-bit stamp and the same-bucket flag). Even and odd positions sit in two RAMs so that two entries can be written and two neighbours read per cycle, which puts a two-way select in front of every written bit and behind every bit read into the fetch registers. The tags are kept in two further copies because the picker needs the stamps and flags of head + 1 to head + 4 in one cycle. The picker's comparators are 360 subtractions of 12 bits on carry chains. Both units are larger than the plan's figures, and the queues most of all. Nothing was cut to meet the estimate.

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

## Unit testbench

`tb/unit/dispatch/run.sh <KEY_W> <seed> <cycles>` builds `tb/unit/dispatch/le_dispatch_tb.sv` in Verilator and checks every cycle against a model of the queues: the exact grant set (oldest heads by acceptance cycle, ties to the lower bank, two whenever two queues can be granted), every fetched entry and its pair against the queue order, `enq_ready` and `tok_ready` against the admission rule, and at the end that every accepted entry was fetched once. On the final RTL, seed 21 and 300,000 cycles passed at both widths:

```
hot bucket drain: 16 queued, 16 lookups in 8 fetches
accepted 377052 (tokens 9007), fetches 280866, pairs 96186, stall cycles 37234
cycles of one hot bucket at full rate without a stall 14358
cycles with two or more grantable heads and allow high 58543, cycles with two grants 58543
le_dispatch_tb: 1 passed, 0 failed
```

`tb/unit/dispatch/run.sh mutants` plants one bug at a time in a copy of the RTL and fails unless the testbench catches each:

| Planted bug | First error |
|---|---|
| stamp order reversed in the picker's comparison | cycle 1771: fetch 1020, expected 0420 |
| a head written into an empty queue taken as older than a queued head | cycle 1239: fetch 8400, expected 0c00 |
| a grant tree LUT that lets two older heads through | cycle 289: fetch 0700, expected 0500 |
| a pair formed before its second entry is written | cycle 1782: bank 12 fetch_pair 1, expected 0 |
| same-bucket flag set behind an entry that is not a lookup | cycle 36: bank 10 fetch_pair 1, expected 0 |
| queue state advanced on a grant with allow low | cycle 13: enq_ready 1, expected 0 |
| admission leaves room for one entry instead of two | cycle 65: enq_ready 1, expected 0 |
| a waiting token does not drop enq_ready | cycle 32: enq_ready 1, expected 0 |

```
mutants: 8 passed, 0 failed
```

## Not checked

The ports are not timed out of context. The unit was not placed with the shell or beside the banks, where the queues will sit in the floorplan, so the routes between queues and picker in the full image can be longer than here. Only seeds 1 to 3 were run. The testbench ran in Verilator only, and the RTL was elaborated in Icarus but not simulated there.
