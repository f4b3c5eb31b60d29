# pnr-r4: the banks rebuilt for routing, and the first routed images

Place-and-route runs of the whole top level with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --placer static --router router2 --threads 3`, the constraints file, `FLOORPLAN=split`, no allow-fail or allow-unconstrained option), each with `--router2-heatmap`. Runs were made side by side from exports of the trees named below, timing-driven unless marked untimed (`--no-tmdriv`).

Run `pnr-r3` had left the overuse inside the banks, beside their EBR rows. Six netlists followed, each synthesized with `make synth`; the first three changed the banks and the route:

| Netlist | Tree | Change |
|---|---|---|
| M1 | commit 5c76ea2 | each bucket held in the EBRs' own output registers (DP16KD `REGMODE=OUTREG`) instead of 288 fabric flip-flops per bank; the read token's copy shifts between neighbouring EBR columns; every bank's EBRs placed on their sites in order |
| M2 | M1 with the ways interleaved over the EBRs, a working tree that was not committed alone | EBR e holds the same slice of every way, so each key slice is compared beside its own EBR and a way is written through the byte enables |
| M3 | the tree of commit f0ef5fd before two mirrored package functions, used only by the simulation backdoor and as wiring in the core, were merged into one | M2 with the result buses of each quarter of the banks ORed into a register before the route |

Synthesis of the L2 core went from 29,610 LUT4 and 28,416 FF (run `synth-r3`) to 30,794 and 23,808 (M1) and 31,286 and 24,384 (M2). The EBR's clock-to-output in nextpnr's timing database falls from 5.0 ns to 0.8 ns with the output register on.

## Runs

Overused wires by router2 iteration; the placer's estimates are after placement, in MHz against 75 (core_clk) and 120 (the others).

| Run | Netlist | Image | Seed | Timing | core_clk | rx_clk | tx_clk | sram_clk | Overused wires |
|---|---|---|---|---|---|---|---|---|---|
| S | M1 | L2 | 1 | driven | 43.1 | 103.6 | 132.9 | 118.5 | 74,084, 46,384, 30,375, ..., 7,711 at 8, 3,459 at 13, 1,200 at 26, least 1,052 at 31, 1,256 at 35 |
| T | M1 | L2 | 1 | untimed | 37.5 | 85.7 | 93.3 | 79.0 | 76,359, 46,173, 28,912, ..., 9,596 at 8, 7,903 at 10 |
| U | M1 | flow | 1 | driven | 32.4 | 101.4 | 123.6 | 116.0 | 80,689, 50,499, 32,825, ..., 8,543 at 8, least 1,742 at 28, 2,572 at 35 |
| V | M1 | flow | 1 | untimed | 28.2 | 73.3 | 75.3 | 87.1 | 83,635, 50,424, 31,958, ..., 10,160 at 8, 8,392 at 10 |
| W | M2 | L2 | 1 | driven | 37.8 | 98.6 | 128.0 | 119.0 | 71,452, 43,557, 26,762, ..., 4,327 at 8, 956 at 16, least 475 at 39, 690 at 49 |
| X | M2 | L2 | 1 | untimed | 36.2 | 84.7 | 83.8 | 88.9 | 72,883, 42,469, 25,014, ..., 5,228 at 8, 3,594 at 10 |
| Y | M2 | flow | 1 | driven | 33.0 | 92.7 | 128.0 | 112.8 | 80,802, 49,679, 31,004, ..., 6,455 at 8, least 1,225 at 23, 1,226 at 26 |
| Z | M2 | flow | 1 | untimed | 26.4 | 76.0 | 80.5 | 75.0 | 83,803, 49,176, 30,265, ..., 7,370 at 8 |

Runs T, V, X and Z were stopped early to free the machine, and the others once their overuse had stopped falling for several iterations.

With M1 the bank nets no longer led the overuse once it fell below about 2,000. What was left in runs S and W lay in a band down the middle of the die (columns 60 to 66, rows 24 to 42), on the 16 banks' result buses and the route's OR of them: 664 of 1,322 overused wires in run W's 48th iteration, against 19 for the EBR outputs. M3 ORs the buses of each quarter of the banks into a register first, so four buses per fetch slot reach the route instead of sixteen. For the flow image the rest of run Y sat at the right edge (columns 100 to 123, rows 33 to 56), where the register port and the update engine are placed: 5,745 cells in those 576 tiles, with the host command bus (`cmd`), the link counters on their way to the register port and the read token's bucket the largest nets.

## Netlist M3: routed

| Run | Image | Seed | core_clk | rx_clk | tx_clk | sram_clk | Iterations to a legal route |
|---|---|---|---|---|---|---|---|
| AA | L2 | 1 | 42.47 | 103.58 | 104.57 | 117.30 | 155 (70,972, 43,017, 26,016, ..., 4,282 at 8, 889 at 16, 93 at 36, 0 at 155) |
| AB | L2 | 2 | 42.55 | 104.37 | 101.99 | 121.77 | 187 (70,852, 42,365, 25,551, ..., 3,917 at 8, 0 at 187) |
| AC | L2 | 3 | 42.91 | 89.23 | 114.17 | 119.03 | 93 (71,173, 43,219, 26,442, ..., 4,128 at 8, 0 at 93) |

Frequencies are nextpnr's after routing, in MHz against 75 (core_clk) and 120 (the others). All three runs ended with `Info: Routing complete.` and then nextpnr's timing error, which exits 1 after writing the report and the configuration. Runs AA and AC took 36 and 37 minutes from start to end. capture_clk (268 to 302 MHz against 120), mgmt_clk (60.3 to 67.1 against 50) and the SPI clock (176 to 206 against 50) pass on all three seeds.

Use of run AA, from its log:

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB | 53,015 | 83,640 | 63 |
| TRELLIS_FF | 32,630 | 83,640 | 39 |
| TRELLIS_RAMW | 1,157 | 10,455 | 11 |
| DP16KD | 139 | 208 | 66 |
| TRELLIS_IO | 165 | 365 | 45 |
| IOLOGIC | 91 | 224 | 40 |
| SIOLOGIC | 54 | 141 | 38 |
| EHXPLLL | 2 | 4 | 50 |

The picture `img/pnr-l2-r4.png` shows the placement of run EA below, the routed run of the committed tree, with the colours of run `pnr-r3`: the banks (yellow-green) in four rows of four around the EBR rows, the queues (green) between them, the picker (white) down the middle, and the shell in its regions at the edges.

### Worst paths

The worst path of each failing clock in run AA:

| Clock | Path | Delay | Logic | Routing |
|---|---|---|---|---|
| core_clk | register port's command (`u_regs.cmd`) to the update engine's bank and bucket registers, through the hash | 23.55 ns | 4.00 | 19.55 |
| rx_clk | a lane's slip flag to the delay sweep (`u_align.u_delay.placing`) | 9.65 ns | 1.92 | 7.74 |
| tx_clk | the transmit reset to the reply FIFO's read pointer | 9.56 ns | 2.27 | 7.29 |
| sram_clk | SRAM B's stage valid to its room flag | 8.52 ns | 2.86 | 5.66 |

nextpnr reports one path per clock, so the core_clk endpoints were also sorted from the report's per-net arrivals (`--detailed-timing-report`). Of 65,230 core_clk endpoints, 1,053 arrive later than 12.93 ns (13.33 ns less 0.4 ns of setup):

| Endpoints | Worst arrival | Where |
|---|---|---|
| 13 | 23.55 ns | update engine's bank and bucket registers, after the hash of the command key |
| 18 | 19.42 ns | SRAM A and B return FIFOs' read pointers, from the response merge's pop, which depends on both FIFOs' heads |
| 93 | 17.60 ns | bank queue entries' write data, broadcast by the dispatch to all 16 queues |
| 194 | 17.06 ns | the route's SRAM request registers, after the compaction of up to four items |
| 487 | 16.17 ns | the parse lane's 768-bit frame assembly and its clock enable, from the receive FIFO's pop |
| 248 | 13.0 to 16.1 ns | the rest: queue heads and levels, the picker's quadrant flags, the receive FIFO's read side and the merge's counters |

The hash of the command key is the bit-serial CRC function of `le_hash_pkg`, which synthesis turns into a chain of over twenty LUTs. Commit c9c5e81 computed each hash bit as one flat XOR of key bits instead, as the parse lanes do, and commit bf929ee went back, for the reason given below. The rest need register stages across the die or units placed nearer each other, and none of them is built yet. The shell's clocks fail on paths whose routing is three quarters of the delay: reset fan-outs and the lane aligner's control.

### Clock crossings

`flow/check_cdc.py` on run AA's report first listed 54 unlisted crossings, none of them a design fault:

- 48 went through the input delay cells (DELAYF) of the receive lanes, whose step and load inputs (rx_clk) the trace treated as data inputs. The trace now follows only a DELAYF's data input.
- 6 were the SPI bit counter's flops, cleared by the chip select pin, whose names synthesis took from the chip select net, so the inventory's row for the SPI pins did not match them. The row now names them too.

After these two changes the check passes on runs AA and AC with no fault, every listed crossing within its bound. On run AB it reports one fault: SRAM A's port reset reaches the load and reset inputs of the data pins' I/O registers (capture_clk) in 7.03 ns against the 6.31 ns phase budget, a fan-out of one flip-flop to 36 pins that seed 1 placed within 5.10 ns. Its fix, a copy of that reset per group of pins or the shell placement held from one reference run, is not made.

## The flow image on netlist M3

| Run | Seed | Timing | core_clk | rx_clk | tx_clk | sram_clk | Overused wires |
|---|---|---|---|---|---|---|---|
| BA | 1 | driven | 32.0 | 95.8 | 126.9 | 108.4 | 80,015, 48,632, 30,348, ..., 6,921 at 8, least 2,137 at 25, 2,879 at 33 |
| BB | 2 | driven | 30.3 | 97.8 | 116.2 | 95.2 | 80,142, 48,826, 30,611, ..., 6,972 at 8, least 2,330 at 23, 2,763 at 27 |
| BC | 1 | untimed | 27.0 | 74.8 | 77.4 | 84.6 | 83,826, 48,819, 29,862, ..., 6,665 at 8, least 3,188 at 16, 3,806 at 23 |

None routed. The quarter registers emptied the middle of the die as they did for L2, and what was left sat at the right edge, around the register port and the update engine (columns 96 to 120, rows 28 to 52): in run BB's 26th iteration the command bus from the register port (`cmd`, 541), the update engine's bucket register (465), the register port's own command, key and read-back registers and the read token's bucket carried about 1,900 of 5,314 overused wires. The flow image's update engine is half as large again as L2's (2,255 placed cells in run BA against 1,547 in run S), with 104-bit keys and 144-bit ways.

## The update engine's hash and key

Netlist M4 is commit c9c5e81, with the update engine's hash as a flat XOR per bit. It raised the placer's estimate of core_clk for flow to 38.1 to 39.6 MHz, from 30 to 32 MHz on M3, while L2's went from 41 to 43 MHz to 39.8, and it gave every command key bit a fan-out to up to 13 hash trees, and the routes stalled on that bus:

| Run | Image | Seed | Floorplan | Overused wires |
|---|---|---|---|---|
| CA | L2 | 1 | split | 70,127, 42,684, 26,078, ..., 4,264 at 8, least 100 at 63, 322 at 122 |
| CB | flow | 1 | split | 79,815, 49,154, 31,415, ..., 7,073 at 8, least 1,602 at 23, 2,704 at 38 |
| CC | flow | 1 | split, update engine held to columns 70 to 97, rows 25 to 44 | 80,569, 49,399, 31,442, ..., 7,411 at 8, 2,617 at 19 |
| CD | flow | 1 | split, update engine held to columns 66 to 97, rows 44 to 66 | 80,329, 49,678, 31,693, ..., 7,629 at 8, 3,962 at 17, 4,033 at 18 |

In run CA's 122nd iteration the command bus carried 135 and the update engine's bucket register 70 of 644 overused wires, all in the columns 106 to 117 and rows 38 to 48 beside the register port. Holding the update engine away from the register port (runs CC and CD, with a changed copy of `flow/floorplan.py` that was not committed) made it worse, because the command and response buses then crossed the die as well. Commit 66a76e2 copies the key into the update engine while it is idle, so each bit of the command bus ends in one flop and the hash trees fan out inside the engine.

Netlist M5 is commit 66a76e2, with that copy:

| Run | Image | Seed | core_clk | rx_clk | tx_clk | sram_clk | Overused wires |
|---|---|---|---|---|---|---|---|
| DA | L2 | 1 | 38.8 | 102.8 | 115.5 | 112.8 | 70,277, 42,326, 26,096, ..., 4,164 at 8, least 183 at 54, 344 at 98 |
| DB | flow | 1 | 39.7 | 103.6 | 126.7 | 111.9 | 80,469, 48,953, 30,978, ..., 6,838 at 8, least 1,421 at 26, 2,190 at 36 |
| DC | flow | 3 | 38.9 | 95.9 | 102.1 | 104.4 | 79,195, 48,599, 30,692, ..., 7,189 at 8, least 1,461 at 27, 1,534 at 29 |

The command bus left the list, and the flow routes fell further than on M3 and M4, but all three stalled again in the same columns beside the register port, now on the update engine's bucket register and key and on the register port's key, command, response and counter shadow registers (in run DA's 97th iteration 95, 27 and about 110 of 762 overused wires).

The picture `img/pnr-flow-r4.png` shows run DC's placement, which did not route, in the same colours; the register port (purple) and the update engine (yellow) sit together at the right edge below SRAM B's port (cyan).

Two more places were tried for the register port, held to the columns 112 to 126 with a changed copy of `flow/floorplan.py` that was not committed, so that it would spread along the edge: L2 seed 1 (run DD) rose from its least of 656 overused wires at iteration 26 to 1,623 at 48, and flow seeds 1 and 3 (DE, DF) reached 1,623 and 1,398 and rose again to 2,758 and 2,598. Squeezing the register port made it worse.

## The committed tree

Commit bf929ee goes back to the CRC function for the hash and keeps the key copy. Its runs (netlist M6, from an export whose RTL differs from the commit only in the spacing of one line):

| Run | Image | Seed | core_clk | rx_clk | tx_clk | sram_clk | Overused wires |
|---|---|---|---|---|---|---|---|
| EA | L2 | 1 | 36.11 | 107.00 | 109.70 | 123.27 | 70,767, 42,732, 26,256, ..., 3,979 at 8, 0 at 232 (routed) |
| EB | flow | 1 | 32.3 | 98.6 | 128.0 | 98.6 | 80,168, 48,891, 30,715, ..., 6,704 at 8, least 1,992 at 25, 2,890 at 35 |
| EC | flow | 2 | 33.1 | 97.9 | 103.6 | 102.9 | 80,961, 49,272, 31,257, ..., 6,965 at 8, least 2,216 at 24, 3,308 at 36 |

Run EA's figures are nextpnr's after routing, the flow runs' the placer's estimates. Run EA took 45 minutes on a loaded machine and uses 53,030 logic cells, 32,690 flip-flops, 139 EBRs and 165 I/O pins; capture_clk (198 MHz), mgmt_clk (62.8) and the SPI clock (149) pass, and so does sram_clk at 123.27 MHz. The routed crossing check passes on it with no fault. Its core_clk is lower than in runs AA to AC; its worst path is still the hash, now from the key copy, at 27.69 ns against 23.55.

## What follows

The L2 image routed in four runs on two netlists; the flow image has not routed on any of the 16 flow runs of this record. With the bank and route changes the flow image's overuse falls to 1,400 to 2,300 wires and then stalls at the right edge, where the register port, the update engine, SRAM B's port, the response merge and the counters are packed around the SPI pins. What has not been tried:

- the update engine searching the bucket one way per cycle, which removes its 288-bit compare and select fan-out, the largest net group left there;
- the register port's counter shadows and link counter copy read through a narrow multiplexer beside their sources, which takes 256 link counter wires and 320 core counter wires off the right edge;
- the shell placement held from a reference run, with the register port given a band of rows along the edge rather than a block.

core_clk needs the hash pipelined in registered stages (the flat XOR of commit c9c5e81 met the path but crowded the register port), register stages in the response merge's pop and the dispatch's queue writes, and the route's compaction split over two cycles, before the remaining paths of 16 to 18 ns can be seen.
