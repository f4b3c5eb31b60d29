# pnr-r5: the flow image routes

Place-and-route runs of the whole top level with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --placer static --router router2 --threads 2`, the constraints file, `FLOORPLAN=split`, no allow-fail or allow-unconstrained option), each with `--router2-heatmap` and `--detailed-timing-report`, timing-driven. Runs were made side by side from exports of the trees below, each synthesized with `make synth`. Runs JA to JE used the `make pnr` rule itself, with `--threads 3` and without the heat map.

At the end of run `pnr-r4` the L2 image routed and the flow image stalled at 1,400 to 2,300 overused wires beside the register port, on the update engine's bucket register and key and on the register port's command, response and counter shadow registers. The worst core_clk paths of the routed L2 images were the update engine's hash (23.6 to 27.7 ns against 13.33), the response merge's pop (19.4 ns), the dispatch's queue writes (17.6 ns), the route's SRAM request stage (17.1 ns) and the parse lane's frame assembly (16.2 ns).

| Netlist | Tree | Change |
|---|---|---|
| N1 | commit ccb352b | the update engine searches the read token's bucket one 36-bit beat at a time as the beats arrive, and hashes its key copy in two registered stages |
| N2 | commit 352e265 | N1 with a two-entry buffer behind each SRAM return FIFO in the response merge and a registered valid flag in the LUT RAM FIFO (run `merge-buffer`) |
| N3 | commit 59fdaf5 | N2 with the route's items packed by one multiplexer per place and registered a cycle later, the parse lanes' receive FIFO pop taken from a register, and the counters read back to the register port one word at a time into a LUT RAM |
| N4 | commit 22efcf4 | N3 with the shell's reset copies and link pipelining of run `ooc-shell`, the FIFO's registered blocked flags, and the register port left to the placer |

## Runs

Overused wires by router2 iteration. Frequencies are nextpnr's after routing where the run routed, otherwise the placer's estimate, in MHz against 75 (core_clk) and 120 (rx_clk, tx_clk, sram_clk).

| Run | Netlist | Image | Seed | Floorplan | core_clk | rx_clk | tx_clk | sram_clk | Overused wires |
|---|---|---|---|---|---|---|---|---|---|
| LA | N1 | L2 | 1 | split | 42.73 | 103.37 | 101.00 | 121.71 | 68,948, 41,550, 25,341, ..., 3,770 at 8, 0 at 87 (routed) |
| FA | N1 | flow | 1 | split | 39.81 | 93.33 | 107.52 | 105.20 | 79,223, 48,752, 30,332, ..., 6,204 at 8, least 167 at 61, 2,681 at 104 |
| FB | N1 | flow | 2 | split | 39.49 | 97.87 | 101.33 | 114.61 | 79,431, 48,279, 30,488, ..., 6,287 at 8, least 115 at 67, 2,997 at 114 |
| FC | N1 | flow | 3 | split | 38.85 | 98.50 | 112.50 | 105.99 | 79,339, 48,997, 31,072, ..., 5,951 at 8, least 415 at 37, 3,950 at 65 |
| GA | N2 | L2 | 1 | split | 62.03 | 91.31 | 124.58 | 124.69 | 70,336, 42,662, 26,758, ..., 4,002 at 8, 0 at 96 (routed) |
| GB | N2 | flow | 2 | split | 56.27 | 101.34 | 122.26 | 108.44 | 80,025, 48,728, 30,903, ..., 6,883 at 8, least 142 at 50, 2,013 at 85 |
| HA to HD | N3 | flow 1 to 3, L2 1 | | split | | | | | strict legalisation unfinished after 50 to 70 minutes |
| X2 | N3 | L2 | 1 | split, register port free | 51.44 | 98.36 | 118.86 | 104.38 | 69,545, 41,995, 24,417, ..., 3,118 at 8, 0 at 51 (routed) |
| X4 | N3 | flow | 1 | split, register port free | 49.05 | 100.00 | 116.77 | 98.69 | 78,539, 48,624, 29,954, ..., 5,639 at 8, 957 at 16, 168 at 32, 20 at 64, 0 at 94 (routed) |
| JA | N4 | flow | 1 | split | 46.21 | 119.93 | 126.74 | 129.55 | 79,520, 48,412, 29,978, ..., 5,733 at 8, 0 at 145 (routed) |
| JB | N4 | flow | 2 | split | 51.86 | 110.24 | 114.05 | 130.23 | 79,619, 48,540, 29,363, ..., 5,340 at 8, 0 at 117 (routed) |
| JC | N4 | flow | 3 | split | 66.42 | 123.41 | 121.07 | 102.60 | 78,942, 48,006, 30,405, ..., 5,873 at 8, least 6 at 290, 1,371 at 426 |
| JD | N4 | L2 | 1 | split | 56.87 | 112.88 | 117.67 | 113.55 | 70,428, 42,798, 26,002, ..., 3,193 at 8, 0 at 70 (routed) |
| JE | N4 | L2 | 2 | split | 58.84 | 99.94 | 115.69 | 109.11 | 70,379, 42,497, 25,916, ..., 3,548 at 8, 0 at 122 (routed) |

Runs FA to FC and GB were stopped once their overuse had risen for 20 to 40 iterations, GC and GD (N2, flow seeds 1 and 3) during placement to free the machine for N3. Run JC came down to 6 overused wires at iteration 290, rose again to 1,371 at iteration 426 and was stopped there, after 34 minutes. It ran without the heat map, so where its last wires lay was not recorded.

## The update engine

The beat-wise search removed the update engine's 288-bit compare and select, which had carried about 850 of the 4,088 overused wires in the last flow run of `pnr-r4`. On N1 the flow routes fell to 115 to 415 overused wires, against 1,400 to 2,300 before, but then rose again. In run FA's 85th iteration there were 432 overused wires, which the heat map counts as 868 overuses by net. The largest groups were the banks' bucket registers (93), the route's quarter registers (77), the bank result buses (51), the register port's read data (50) and its held command (34), and 429 of the 868 lay in columns 80 to 111 and rows 32 to 47, where the middle rows of banks meet the register port and the update engine. The hash no longer appears among the late paths: the update engine's latest endpoint in run LA is at 15.11 ns.

## The response merge

With the merge's return buffers (N2) core_clk of the routed L2 image rose from 42.73 MHz (run LA) to 62.03 MHz (run GA). Of the late core_clk endpoints, 2,028 in run LA arrived after 12.93 ns (13.33 ns less 0.4 ns of setup), 377 in run GA:

| Endpoints | LA worst (ns) | GA worst (ns) | Where |
|---|---|---|---|
| SRAM return FIFO read pointers, merge take | 23.40 | below 12.93 | response merge |
| parse lane frame and assembly registers, receive FIFO read side | 20.20 | 14.98 | parse lanes |
| queue next stamp, pair and valid | 18.40 | 15.73 | dispatch |
| queue entry LUT RAM write | 17.29 | 16.12 | dispatch |
| SRAM request registers | 15.75 | 15.14 | route |
| picker quadrant flags | 15.57 | 15.94 | dispatch |

Run GA's worst core_clk path is one net, the queue write data from the dispatch's input stage to the LUT RAM of queue 0 (16.12 ns, 15.45 ns of it routing).

## Legalisation with the counter store

On N3 all four runs HA to HD stayed in the static placer's strict legalisation (`Strict legalising 64103 cells...` for flow, 56,804 for L2) for 50 to 70 minutes, where runs on N1 and N2 took a few minutes. N3 added a 32-word LUT RAM (16 `TRELLIS_DPR16X4`) to the register port, which `flow/floorplan.py` held in the right-edge region with SRAM B's port. Three runs from changed copies of the floorplan, which were not committed, separated the cause:

| Run | Floorplan | Result |
|---|---|---|
| X1 | none | legalised, stopped in routing |
| X2 | split, the register port left to the placer | legalised, routed |
| X3 | split, only the counter store left to the placer | strict legalisation unfinished after 25 minutes, stopped |
| X4 | as X2, flow image | legalised, routed |

So the hang follows the register port's region and not the RAM's own cells. The cause inside nextpnr was not found. Commit 22efcf4 leaves the register port to the placer. In run X4 it was placed in columns 19 to 61, rows 12 to 27, between SRAM A's port and the first row of banks, and the SPI clock still met 199 MHz against 50.

## The flow image

Run X4 is the first routed flow image: 58,416 of 83,640 logic cells (69 %), 36,999 flip-flops, 1,525 distributed RAM slices, 139 of 208 EBRs and 165 I/O pins, routed in 94 iterations in 21.5 minutes. `flow/check_cdc.py` on its report passes with no fault, every listed crossing within its bound. capture_clk (183.62 MHz), mgmt_clk (95.50) and the SPI clock (199.16) pass, core_clk (49.05), rx_clk (100.00), tx_clk (116.77) and sram_clk (98.69) do not. All 377 core_clk endpoints later than 12.93 ns are in the dispatch:

| Endpoints | Worst (ns) | Where |
|---|---|---|
| 24 | 20.39 | queue next stamp, from the dispatch's write stamp |
| 151 | 18.00 | queue entry LUT RAM write |
| 31 | 17.94 | queue tag LUT RAM write |
| 19 | 17.55 | queue head stamp |
| 131 | 16.00 | picker quadrant flags |

## The shell's changes (N4)

Runs JA to JE place and route the tree of commit 22efcf4, which carries the shell changes of run `ooc-shell`. The L2 image routes on both seeds in 15 to 16 minutes, and the flow image on seeds 1 and 2 in 19 to 21 minutes, while seed 3 (run JC) does not converge. The flow image uses 58,410 logic cells (69 %), 37,410 flip-flops, 1,525 distributed RAM slices, 139 EBRs and 165 I/O pins, the L2 image 53,131 cells (63 %), 32,785 flip-flops, 1,173 distributed RAM slices, 139 EBRs and 165 I/O pins.

| Clock (MHz) | N3, run X2 (L2) | N4, runs JD / JE (L2) | N3, run X4 (flow) | N4, runs JA / JB (flow) |
|---|---|---|---|---|
| rx_clk, 120 | 98.36 | 112.88 / 99.94 | 100.00 | 119.93 / 110.24 |
| tx_clk, 120 | 118.86 | 117.67 / 115.69 | 116.77 | 126.74 / 114.05 |
| sram_clk, 120 | 104.38 | 113.55 / 109.11 | 98.69 | 129.55 / 130.23 |
| core_clk, 75 | 51.44 | 56.87 / 58.84 | 49.05 | 46.21 / 51.86 |

sram_clk meets 120 MHz in both flow runs and tx_clk in one, but no run meets every shell clock. The shell's worst paths are now short chains of logic stretched over the placement, with routing 75 to 90 % of the delay:

```
rx_clk   JD  u_align.word -> 4 LUTs -> u_framer.all_zero     8.86 ns, 7.57 routing, (2,51) to (13,49)
rx_clk   JB  u_align.latest -> delay_next carry chain         9.07 ns, 7.41 routing, (6,54) to (12,84)
tx_clk   JB  u_framer.hold -> 5 LUTs -> u_framer.staged       8.77 ns, 7.27 routing
sram_clk JD  u_sram_a.core_down -> issue -> u_request.rd_bin  8.81 ns, 7.51 routing, (106,6) to (98,7) by way of (71,6)
sram_clk JB  u_sram_b.write_event -> u_regs.sram_counters     7.68 ns, 5.32 routing, (101,18) to (28,25)
```

The last path follows from leaving the register port to the placer, which put it at the top left, 70 columns from SRAM B's port.

`flow/check_cdc.py` passes on runs JA, JD and JE with no fault. On run JB it fails once:

```
SRAM write data to the I/O registers   phase  sram_clk  capture_clk  152  8.17  6.31  FAIL
```

The output enable of SRAM A's 36 data pins comes from one register, `u_pins.drive_2`, through one inverter placed at (92,2) and then 5.78 ns of routing to the pin at (69,0). The pin reset was split into a copy for each group of nine pins for the same reason in run `ooc-shell`, and the enable needs the same.

The worst core_clk path of every N4 run is still in the dispatch, between its input stage and the queues placed beside their banks:

| Run | Worst (ns) | Routing (ns) | Path |
|---|---|---|---|
| JA | 21.64 | 20.55 | write stamp to the next stamp of queue 9 |
| JB | 19.28 | 18.61 | write key to an entry LUT RAM of queue 8 |
| JD | 17.58 | 16.92 | write key to an entry LUT RAM of queue 10 |
| JE | 16.99 | 15.29 | next stamp of queue 4 to the picker's quadrant flags |

The endpoints beyond the worst path were not counted on N4, because the script that counted them for run X4 was lost with the machine that ran it.

The picture `img/pnr-flow-r5.png` shows run JA's placement and `img/pnr-l2-r5.png` run JD's, in the colours of run `pnr-r3`: the banks (yellow-green) in four rows of four, the queues (green) between them, the picker (white) at the right of the middle rows, the register port (purple) at the top between SRAM A's port (blue) and the banks, and the link (red, orange) at the left edge.

## What follows

Both images route. core_clk is held by the dispatch: the write stamp and write data broadcast from one input stage to 16 queues spread over the die, and the grant loop between the picker and the queues' next-state registers. The input stage needs a registered copy near each queue and the stamp a copy per queue, and the dispatch's out-of-context run needs the queues placed as they are in the full device, where its compact placement met 100 MHz. The shell needs per-group copies of SRAM A's and SRAM B's output enables, registers beside each SRAM port for the counter events, and shorter paths in the receive aligner, the transmit framer and the SRAM request loop.
