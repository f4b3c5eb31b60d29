# Shell clocks in the full-device routes

The shell met its clocks out of context (run `ooc-shell`), but the full-device routes of the tree of commit 4d25cf5 (commit 22efcf4 with a testbench fix) missed 120 MHz on rx_clk, tx_clk and sram_clk, and on flow seed 2 the crossing check failed. The worst paths were short in logic and long in routing, because shared state reached logic spread over a wide area: SRAM A's output enable left one flip-flop through one inverter to the I/O registers of all 36 DQ pins (8.17 ns against the 6.31 ns phase budget), the receive aligner's word and latest lane phase reached framer and lane logic 30 rows apart, the transmit framer's held replies passed five LUTs into the staging ring, and SRAM A's head, issue and request FIFO logic lay across 35 columns of its region. The SRAM event counters took SRAM B's event across the die through SRAM A's LUT into a carry chain in the register port.

Every run is `make BUILD=... PNR_THREADS=2 <build>/pnr/<image>-s<seed>.config` on an export of the tree named, nextpnr-ecp5 0.11.1 with `--placer static --router router2`, `FLOORPLAN=split`, four runs side by side. Out of context the units were run with `tb/unit/link/ooc.sh <rx|tx|sram> 1 2` against 160 MHz.

## Changes

SRAM ports (commits 39ed5c5 and 2a4d02f). Each group of nine DQ pins takes its own copy of the output enable, already inverted, from an FD1S3JX on sram_clk wired straight to the group's OFS1P3JX enables, beside the existing reset copy. The drive flag before the copies stays in true form, because its inverse is the WE# I/O register, which synthesis merged with it and nextpnr then could not pack. Each port registers core_rst on core_clk in its own primitive before its synchronizer, and its controller follows a registered copy of the synchronizer output, while the return room flag is cleared by the synchronizer a cycle earlier. The issue decision then needs neither the core reset nor the abort flag and is one LUT, and a write behind a read may wait a cycle it did not need while the port aborts. A simulation check reports any issue while the copy is high; with the synchronizer left out of the room flag's clear it fired in the SRAM port testbench. The SRAM access counters register each port's events on arrival and count them a cycle later.

Receive side (commits b08c41b, 9af598a and 08b9cac). The deskewed word is registered again beside the framer, and the CRC's data terms and the training pattern checks are found per quarter of the word a cycle before they are combined, which adds two rx_clk cycles to the receive path. Each group of six lanes computes its delay from its own copy of the latest lane phase, a cycle later, and the simulation check of lane phases at lock now covers four cycles. The framer and the write sides of the receive and note queues reset from a local copy of rx_rst.

Transmit side (commits b08c41b, 9af598a and 08b9cac). The held reply entry passes through a second intake register that packs its valid replies to the front, so the staging ring's selects follow its write pointer alone, and both registers load whenever they are open, so their enables are one LUT of flops. The CRC's data terms are folded per half of the word and meet in the loop's last LUT. The framer and the reply queue's read side reset from a local copy of tx_rst.

Floorplan (commits 861b46f and 30a18d0). SRAM A's pin logic keeps the region along its pins, and the rest of the port is held to columns 70 to 110 of rows 0 to 12. A smaller box for SRAM B's port (rows 28 to 64 from column 102) was tried in the first trees; with it the flow image's seed 1 route did not converge, and SRAM B's port has its whole right region again.

## Results

Frequencies are nextpnr's after routing, in MHz against 120.02 (rx_clk, tx_clk) and 120.00 (sram_clk). The crossing column is `flow/check_cdc.py` on the run's netlist and report, with the SRAM write data's arrival at the DQ I/O registers against its 6.31 ns phase budget. The first rows are the runs of the tree of commit 4d25cf5 made before this work. The rows of 30a18d0 are that commit as first written, with the receive quarters in a generate loop that Icarus did not run; the commit writes the four quarters out, and the link testbench gives the same counts for both. Every other tree is the export of the commit named.

| Tree | Image | Seed | rx_clk | tx_clk | sram_clk | Crossing check |
|---|---|---|---|---|---|---|
| 4d25cf5 | L2 | 1 | 112.88 | 117.67 | 113.55 | pass |
| 4d25cf5 | L2 | 2 | 99.94 | 115.69 | 109.11 | pass |
| 4d25cf5 | flow | 1 | 119.93 | 126.74 | 129.55 | pass |
| 4d25cf5 | flow | 2 | 110.24 | 114.05 | 130.23 | 1 fault, write data 8.17 ns |
| 861b46f | L2 | 1 | 109.75 | 110.66 | 145.26 | 0 faults, 3.27 ns |
| 861b46f | L2 | 2 | 106.35 | 135.70 | 139.88 | 1 fault, core reset to SRAM ports 7.35 ns against 6.93 |
| 861b46f | flow | 1 | not routed | | | |
| 861b46f | flow | 2 | 115.30 | 125.72 | 140.96 | 0 faults, 3.01 ns |
| 30a18d0 | L2 | 1 | 103.67 | 129.47 | 120.32 | 0 faults, 3.50 ns |
| 30a18d0 | L2 | 2 | 105.20 | 106.61 | 124.13 | 0 faults, 3.20 ns |
| 30a18d0 | flow | 1 | 139.98 | 124.95 | 125.30 | 0 faults, 3.06 ns |
| 30a18d0 | flow | 2 | 131.03 | 112.23 | 134.10 | 0 faults, 3.11 ns |
| 08b9cac | L2 | 1 | 135.69 | 130.72 | 129.42 | 0 faults, 3.48 ns |
| 08b9cac | L2 | 2 | 144.36 | 113.52 | 147.38 | 0 faults, 3.36 ns |
| 08b9cac | flow | 1 | 120.39 | 126.98 | 135.06 | 0 faults, 2.83 ns |
| 08b9cac | flow | 2 | 147.28 | 119.03 | 126.41 | 0 faults, 3.16 ns |
| 08b9cac | L2 | 3 | 138.33 | 125.03 | 122.17 | 0 faults, 3.32 ns |
| 08b9cac | L2 | 4 | 137.87 | 130.45 | 144.84 | 0 faults, 3.89 ns |
| 08b9cac | flow | 3 | 142.90 | 120.92 | 136.72 | 0 faults, 3.80 ns |
| 08b9cac | flow | 4 | not routed | | | |

The flow seed 1 route of commit 861b46f, with SRAM B's port in its smaller box, fell to 60 overused wires at iteration 150 and then rose to 2,163 at iteration 207, where it was stopped. The flow seed 4 route of commit 08b9cac fell to 11 overused wires at iteration 133 and rose to 234 at iteration 357, where it was stopped, so the flow image's routing still does not converge on every seed. Every other run ended with `Info: Routing complete.` and nextpnr's timing error for core_clk, which another change addresses (41.7 to 63.4 MHz against 75 here). capture_clk passes on every run (193 to 307 MHz). Seeds 3 and 4 of the tree of commit 08b9cac were run after seeds 1 and 2, two at a time. The tree of commit 08b9cac uses 53,179 logic cells and 33,236 flip-flops in L2 (63 % and 39 %) and 58,458 and 37,861 in flow (69 % and 45 %), against 53,131 and 32,785 for L2 in the tree of commit 4d25cf5.

From the tree of commit 08b9cac, flow seed 2:

```
ERROR: Max frequency for clock           '$glbnet$u_shell.tx_clk': 119.03 MHz (FAIL at 120.02 MHz)
Info: Max frequency for clock         '$glbnet$u_shell.sram_clk': 126.41 MHz (PASS at 120.00 MHz)
core reset to SRAM ports               level      core_clk        sram_clk     2     1.09      6.93      pass
SRAM write data to the I/O registers   phase      sram_clk        capture_clk  152   3.16      6.31      pass
SRAM read data from the capture clock  phase      capture_clk     sram_clk     72    1.82      3.39      pass
0 faults
```

Out of context, against 160 MHz:

| Unit | Clock | run ooc-shell | 30a18d0 as first written | 08b9cac |
|---|---|---|---|---|
| le_link_rx_fabric | rx_clk | 164.1 / 170.0 | 168.1 / 175.0 | 156.9 / 166.7 |
| le_link_tx_fabric | tx_clk | 140.2 / 142.4 | 138.9 / 139.5 | 137.0 / 138.4 |
| le_sram_port | sram_clk | 175.0 / 192.4 | 175.0 / 178.3 | 175.0 / 178.3 |
| le_sram_port | sram_clk to capture_clk | 3.64 / 5.50 ns | 2.66 / 3.06 ns | 2.66 / 3.06 ns |

The first column is the after column of run `ooc-shell` (commits 8e4ab5f and ca6c756), not a run of the tree of commit 4d25cf5.

## Not run or not met

In the tree of commit 08b9cac all three shell clocks meet 120 MHz with no crossing fault on L2 seeds 1, 3 and 4 and on flow seeds 1 and 3. tx_clk misses on seed 2 of both images (113.52 MHz in L2, 119.03 MHz in flow), and flow seed 3 meets it by 0.9 MHz only. In L2 the path runs from `framing` through the intake and hold enables into the reply queue's fetch and its EBR's clock enable (8.81 ns, 7.22 ns of it routing), because synthesis builds the hold register's enable from the intake register's enable instead of from the four flip-flops directly. In flow it runs from `outstanding` through the acknowledgement's distance compare (`advance`, `behind`) into `send_seq` (8.40 ns). Both need a further register stage or a single-LUT form that synthesis keeps, which was not tried.

Out of context, the receive fabric misses 160 MHz on seed 1 of the final tree (156.9 MHz). Its path is the new reset copy through the receive queue's room (the FIFO gates its room with its own reset) and the room compare's carry chain into `room_ok` (6.37 ns). In the full device the same reset copy removed that path from the top of the list (it had been 9.51 to 9.65 ns from rx_rst in the L2 routes of commit 30a18d0). Registering the room before the compare would need the accept threshold raised by one entry. The transmit fabric stays at 137 to 139 MHz, held by the replay buffer's EBR outputs (5.05 ns clock to output, 7.18 to 7.30 ns in all), as before this work.

The receive path now has two more rx_clk cycles, and the check that lane phases were stable before lock now covers four cycles instead of three; both pass in the link and top-level testbenches, but the widened check was not seen to fail (a lock taken as soon as calibration ends failed the link testbench on its retrain count instead). The SRAM counters lag the accesses by a cycle. After the intake stage moved the reply frame starts, the link testbench's planted fault `start_step_after_rewind` survived seeds 1 to 12; it is now run with the host clock 50 ppm fast, where seed 2 catches it, and all 15 planted link faults are caught. Neither image was packed into a bitstream, and `make sim-resets`, `make sim-full` and CI from a fresh clone were not run. The link testbench in Icarus was run only short (`SIM=icarus SEEDS=1 tb/unit/link/run.sh +requests=50`), where it fails the same five of 202 checks on the trees of commits 4d25cf5 and 08b9cac. The shell lock was not used.
