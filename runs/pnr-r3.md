# pnr-r3: finding the routing congestion of the full images, and the floorplan

Place-and-route runs of the whole top level with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --placer static --router router2 --threads 3`, the constraints file, no allow-fail or allow-unconstrained option), each with `--router2-heatmap`, which writes the overused wires per net, per wire type and per tile after every routing iteration. Runs were made side by side from exports of the trees named below. Every run was stopped by hand once its overuse stopped falling, so none has a routed timing report; the figures in the tables are the placer's estimates after placement.

Netlists, each synthesized with `make synth`:

| Netlist | Tree | Read token's bucket | Result buses |
|---|---|---|---|
| N1 | a working tree on top of commit ebb1f85, not committed | each bank shifts its 288 bits out in eight 36-bit beats through a 288-bit shift register (288 LUT4s per bank) | 16 banks straight to the route |
| N2 | commit 3338ac8 | each row of four banks ORed and registered, then the four rows ORed (288 bits) | 16 banks straight to the route |
| N3 | commit d72fe33 | each row of banks shifts its OR out in 36-bit beats | each row's OR registered |
| N4 | commit f64d458 | each bank holds its bucket and sends eight 36-bit beats through a one-hot select (180 LUT4s per bank) | 16 banks straight to the route |

## Runs

The floorplan column names the `FLOORPLAN` mode of `flow/floorplan.py` as it stood at the run: `none`, `banks` (each bank's match logic in a region around 8 EBR sites of its row, the shell in three regions by its pins) or `queues` (each bank's queue in its bank's region too).

| Run | Netlist | Floorplan | core_clk | rx_clk | tx_clk | sram_clk | router2 overused wires by iteration |
|---|---|---|---|---|---|---|---|
| A | N1 L2 | none | 55.6 | 67.7 | 71.8 | 94.5 | 77,104, 49,691, 33,983, 25,463, 21,078, ... least 16,711 at 10, then rising to 21,885 at 15 |
| B | N2 L2 | none | 53.3 | 62.6 | 90.1 | 106.4 | 85,105, 63,492, 53,651, 50,613 |
| C | N2 L2 | banks | 38.3 | 102.8 | 117.2 | 114.6 | 78,478, 56,841, 44,941, 39,506, 38,362 |
| D | N2 L2 | queues | 35.5 | 110.0 | 101.3 | 114.6 | 79,955, 57,872, 46,753 |
| E | N1 L2 | banks | 39.3 | 114.6 | 129.2 | 110.1 | 76,495, 49,221, 33,082, 23,083, 17,966, ... least 6,883 at 15, then rising to 8,553 at 19 |
| F | N3 L2 | banks with row gathers | 36.7 | 109.3 | 121.4 | 124.8 | 81,160, 58,211, 45,729, 39,262 |

Frequencies are in MHz against 75 (core_clk) and 120 (the others).

Runs that did not reach routing:

- N1 L2 with bank regions of 11 rows and no shell regions: `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` after the static placer's strict legaliser. The bands were widened to 22 to 25 rows.
- N2 L2 with the heap placer and regions: `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_900$CCU2_COMB0'`, a carry cell that nextpnr adds to a chain. A chain is placed as one cluster, and the hook had put some of its cells in a region and not the others. The hook now gives every cell of a chain the same region, or none when its cells disagree (1,046 cells of shell chains are left free that way). With that fix the heap placer still failed, on a cell of the receive link's region, so the static placer stays.
- N2 L2, four runs with bank regions before the carry-chain fix: still legalising after 20 to 25 minutes, stopped.
- N3 flow with bank regions one column wider than their EBR sites: the same legaliser error as the first. With five more columns on each side it legalised (that run was stopped at its third routing iteration with 46,610 overused wires), and every N4 run below has that slack.

## What the heatmaps showed

The overused wires of the last iteration of each run, summed per group of nets (`hm_congestion_by_net`), name the cause:

| Nets | A, iteration 10 (N1) | B, iteration 4 (N2) | C, iteration 5 (N2, banks) | F, iteration 4 (N3, banks) | E, iteration 15 (N1, banks) |
|---|---|---|---|---|---|
| bucket registers to the compares | 7,387 | 28,627 | 13,685 | 14,363 | 2,256 |
| whole buckets to their gather (`read_bucket`, `row_bucket`, `tok_bucket`) | none | 9,635 | 15,726 | 9,471 | none |
| 36-bit beats (`read_shift`, `read_beat`, `beat`) | 1,907 | none | none | none | 639 |
| queue logic | 3,771 | 13,756 | 5,082 | 6,834 | 862 |
| EBR outputs to the bucket registers | 3,089 | 6,152 | 4,078 | 4,905 | 1,177 |
| result buses to the route | 283 | 1,294 | 4,811 | 3,460 | 944 |
| all nets | 34,458 | 118,462 | 86,028 | 86,794 | 13,942 |

The gather of the read token's bucket is the one design difference between the runs whose overuse fell furthest (A and E, netlist N1) and those that stalled early (B, C, D and F). Where every bank sends all 288 bits to one place (N2) or to the middle of its EBR row (N3), those nets carry 8 to 18 % of all overuse, the other nets of the banks carry more as well, and the tiles around the gather are the hottest of the die: in run C the 200 most congested tiles held 3,246 cells of the row ORs and 654 of the final OR, next to the update engine. Where each bank sends eight 36-bit beats (N1), the gather disappears from the list. N4 keeps that with a one-hot select instead of a shift register.

The floorplan cut the link's and the SRAM ports' paths to their out-of-context figures (rx_clk from 62 to 68 MHz to 103 to 115, tx_clk from 72 to 90 to 101 to 129) and stopped the banks from spreading: without regions, run B put the EBRs of 14 of the 16 banks on two EBR rows and one bank's over 103 columns. It also moved the queues and the picker away from the banks, and core_clk's estimate fell from 53 to 56 MHz to 36 to 39.

Run E reached 6,883 overused wires and then rose again, which is the sign of the default router2 weights: the weight of present congestion grows by 2 every iteration without bound, so late iterations push nets out of hot tiles into their neighbours. nextpnr's alternative weights (`--router2-alt-weights`) hold the present weight at 5 and let the history cost do the work, which is meant for exactly that oscillation.

## Netlist N4, timing-driven

N4 with the `banks` floorplan at five columns of slack per bank. Runs G and H share one placement (seed 1); H routes with nextpnr's alternative weights.

| Run | Image | Router2 weights | core_clk | rx_clk | tx_clk | sram_clk | router2 overused wires by iteration |
|---|---|---|---|---|---|---|---|
| G | L2 | default | 39.2 | 104.3 | 99.9 | 116.5 | 77,491, 51,779, 35,582, 26,567, 21,510, 18,286, 16,245, 14,943, 14,384, 13,924, 13,823 |
| H | L2 | alternative | 39.2 | 104.3 | 99.9 | 116.5 | 49,778, 40,700, 33,895, ..., 16,712 at 14, 15,926 at 17 |
| I | flow | alternative | 31.9 | 100.0 | 111.6 | 107.6 | 52,223, 41,690, 34,643, ..., 18,094 at 13, 17,608 at 15 |

All three were stopped as their overuse flattened. The alternative weights fell more slowly and also stopped falling. After the gather was gone, what was left was spread over the banks of all four EBR rows: in run G's fifth iteration the bank nets (bucket registers 7,079, EBR outputs 3,123, compares 2,244, beat select 2,233, keys 3,646) carried over 40 % of the overuse, with no single hot spot.

## A cause that was tested and did not hold

In the router2 source that was read (`common/route/router2.cc` of nextpnr), every arc's congestion terms are scaled by `crit_weight = max(0.05, 1 - crit^2)`, where `crit` is the arc's timing criticality (`present_cost = 1 + overuse * curr_cong_weight * crit_weight`, and the history cost likewise). With core_clk placed at 32 to 39 MHz against 75, many of the core's arcs are critical and pay little for an overused wire, which could hold the overuse at a floor. nextpnr's `--no-tmdriv` makes placement and routing ignore timing (criticality 0 for every arc) while every clock stays constrained and reported; nextpnr's Python interface does not expose its settings, so timing could not be switched off for routing alone. The runs below test it.

## Netlist N4, not timing-driven

The same floorplan with `--no-tmdriv`, seeds 1 and 2 of each image (the seed 2 runs were stopped early to free the machine for the heap runs below).

| Run | Image | Seed | core_clk | rx_clk | tx_clk | sram_clk | router2 overused wires by iteration |
|---|---|---|---|---|---|---|---|
| J | L2 | 1 | 35.9 | 83.2 | 92.1 | 100.3 | 79,016, 49,134, 32,563, 23,568, 18,985, 16,606, 15,236, 14,847, 14,600, 14,686, 14,750 |
| K | flow | 1 | 28.5 | 86.5 | 79.6 | 91.2 | 86,734, 54,590, 36,921, 27,378, 23,045, 21,004, 19,795, 19,459 |
| L | L2 | 2 | 36.6 | 85.2 | 92.1 | 101.0 | 78,997, 49,917, 32,973, 23,714, 19,524, 17,175, 15,918, 15,523 |
| M | flow | 2 | 30.0 | 86.3 | 92.1 | 96.2 | 86,500, 54,102, 36,461, 27,203, 22,345, 19,987 |

Without timing, placement took about 10 minutes instead of 35 and each routing iteration one to four minutes, but the overuse settled at the same kind of floor: about 14,700 for L2 and 19,500 for flow. So criticality was not what held it there, and `make pnr` stays timing-driven (`PNR_TIMING=--no-tmdriv` gives the untimed runs). In run J's eighth iteration, the bank nets carried 60 % of the overuse (bucket registers 6,127, EBR outputs 2,504, beat select 2,054, compares 1,971, keys 3,155, write data copies 1,356, bucket copies 1,208, of 30,516), the queues 1,753 and the result buses 1,346. By wire type the overuse was spread over the short wires (2,256 of the horizontal and 3,596 of the vertical two-tile wires, 3,016 local connections) with the six-tile wires next (1,980 horizontal, 803 vertical): the banks are packed too densely beside their EBR rows for the local routing.

Run J's placement had the 16 banks in four rows of four around the EBR rows, the queues between them and the picker spread over the upper middle of the die.

## A lower placement density

nextpnr's heap placer takes a maximum density (`--placer-heap-beta`, 0.9 by default), which the static placer does not. Run N placed L2 (N4, `banks`, seed 1, `--no-tmdriv`) with the heap placer at 0.7 and `--placer-heap-cell-placement-timeout 0`, which removes the legaliser's attempt limit that had stopped the earlier heap runs. It placed, with estimates core_clk 36.0, rx_clk 78.3, tx_clk 80.5 and sram_clk 92.2 MHz, and its router2 overuse started higher than run J's (84,212 and 53,854 in the first two iterations, against 79,016 and 49,134). The same run for flow spent more than 20 minutes in the heap placer's first analytical pass. Both were stopped there, when this record was written.

## A channel down the middle

Run J's overuse by tile in its eleventh iteration put 13,047 of 29,666 in columns 62 to 82, the third column of banks, whose eight EBR sites straddle the middle of the die where the queues (4,696 cells there), part of the picker (1,088) and the traffic between the link on the left and the SRAM ports on the right also run. `FLOORPLAN=split` moves the four columns of banks to the sites starting at columns 22, 40, 69 and 87, which leaves the sites of columns 58 to 64 free. Runs O to R are N4 with that floorplan and `--no-tmdriv`.

| Run | Image | Seed | core_clk | rx_clk | tx_clk | sram_clk | router2 overused wires by iteration |
|---|---|---|---|---|---|---|---|
| O | L2 | 1 | 35.3 | 88.4 | 88.6 | 102.2 | 79,983, 50,126, 33,701, 24,425, 19,541, 16,800, 15,334, 14,199, 13,323, 12,868, 12,775, 12,958, 13,485 |
| P | flow | 1 | 29.7 | 80.4 | 89.7 | 91.2 | 87,220, 53,741, 35,929, 26,145, 21,253, 18,438, 16,473, 14,862, 13,934, 13,633 |
| Q | L2 | 2 | 32.9 | 82.2 | 77.8 | 101.2 | 79,530, 49,307, 32,798, 23,480, 18,766, 15,475, 13,799, 12,717, 11,936, 11,044, 10,476, 10,403, 10,412, 10,699, 11,165 |
| R | flow | 2 | 28.2 | 82.4 | 96.9 | 93.6 | 86,618, 53,088, 35,635, 25,708, 20,610, 17,349, 15,161, 13,576, 12,474, 12,100 |

Against runs J to M at the same iterations, the channel took the L2 floor from about 14,700 to 10,400 to 12,800 and the flow image's eighth iteration from 19,459 (run K) to 13,576 to 14,862, and it is the default of `make pnr` now. The pictures `img/pnr-l2-r3.png` (run O) and `img/pnr-flow-r3.png` (run P) show these placements: the banks (yellow-green) in four rows of four on either side of the channel, the queues (green) around them, the picker (white), the update engine (yellow), and the shell (red link receive, orange link transmit, blue SRAM A, cyan SRAM B, purple register port) in its regions. Neither routed, so they are placements and not routed results.

None of the four converged. The L2 runs reached their least (12,775 and 10,403) and then rose again, and the flow runs were falling by 2 to 3 % an iteration at 13,633 and 12,100 when all four were stopped.

## What follows

No image has routed. The placements show where the wires are short of room: around each EBR row, where every bank packs its 288 bucket registers, its compares of one or two keys against four (L2) or two (flow) ways, and the copy and beats of the read token's bucket into the columns of its eight EBRs. Each of these would take nets out of that band, and none has been tried:

- registering the EBR output inside the block RAM (its output register) instead of in the fabric, which removes 288 flip-flops and the EBR-to-register nets of each bank, with the timing and reset behaviour of that register to be checked against the device's documentation first;
- a per-way region for each bank's compare logic above or below its row, so that a bank uses both sides of its EBR row;
- a per-way copy of the compare keys, registered beside each way, so the keys fan out once per way instead of across the bank.

After routing, core_clk needs its own work: with the banks held in their rows the queues and the picker spread over the middle of the die, and the placer's estimate of core_clk fell to 28 to 39 MHz against 75.
