# pnr-r10 to pnr-r12: core_clk after the decoded banks and the reset copies, and a placer that stopped finishing

Place-and-route rounds of the whole top level through the `make pnr` rule (nextpnr-ecp5 0.11.1, `--placer static --router router1`, the shell lock's pre-pack rules, `FLOORPLAN=split`), after `make synth`. Rounds r10 and r11 ran on an earlier machine. Their logs, reports and placements were lost when that machine was replaced, so the figures below are those read from the logs and reports while the runs were there (with `flow/pnr_summary.py` and the report's worst path); they cannot be shown again without the runs. Round r12 ran on this machine and its logs were read in full.

## r10: RTL of commit bebe1ff (banks sent decoded)

| Route | core_clk (MHz) | Outcome |
|---|---|---|
| L2 seed 1, shell reference | 77.50 | every clock met |
| L2 seed 2 | 71.40 | worst path: the route's failed queues into the merge's room test and take, into the head index |
| L2 seed 3, shell locked | 66.72 | worst path: a core reset flop at (79, 11), 5.55 ns of wire into the receive FIFO's read reset, then `rxq_valid` into the unpack stage |
| flow seed 1, shell locked | 71.97 | worst path: a head store's pop command at (46, 59), 5.58 ns of wire into the admission's room logic at the top right (columns 87 to 118, rows 2 to 9), then `enq_ready` |
| flow seed 2, shell locked | 70.06 | worst path: the core reset, as in L2 seed 3 |
| flow seeds 1 and 2, unlocked | none | the static placer's strict legalisation had not finished after 20 minutes; stopped |

The routed hold check failed on every route by 0.073 ns into DIB pins, as in run `pnr-r9`. The L2 seed 1 placement holds 57,847 logic cells, the locked flow seed 1 placement 62,983 (`flow/unit_cells.py`).

Fixes that followed: the core reset gets six copies, one per group of loads (commit 10b6d8c), and the route's next error answer is registered before the merge (same commit).

## r11: RTL of commit 10b6d8c

| Route | core_clk (MHz) | Outcome |
|---|---|---|
| L2 seed 1, shell reference | 84.63 | every clock met; worst path the route's reserved count into the picker's allow |
| L2 seed 2 | 79.45 | every clock met; worst path the lanes' `out_hit` into the room test and `enq_ready` |
| flow seeds 1 and 2, shell locked | none | stopped with placer estimates of 47.7 and 43.5 MHz, far below what routing gives on this flow (about 1.3 to 1.4 times the estimate) |

Both L2 routes failed the hold check on the DIB paths. The locked L2 seed 3 route was near the end of routing when the session ended, and its result was not read.

Fix that followed: the admission registers the pop commands again before it counts them (commit 65fc504), for the flow seed 1 path of r10.

## r12: RTL of commit 0a267b0 (merged at 97c2aa2), on this machine

`make synth` took four minutes for both images (L2 57,968 and flow 64,945 packed logic cells before placement, L2 `TRELLIS_COMB` 57,968 of 83,640, 69 %). None of the routes reached routing:

| Runs | Placer, floorplan | Outcome |
|---|---|---|
| L2 seeds 1 and 2 (3 threads) | static, `split` | placement iterations ended with COMB overlap at 19.7 to 19.9 % (from iteration 600 on it stayed between 20 and 22 %); strict legalisation then ran three hours without finishing; stopped |
| L2 and flow seeds 3 and 4 (2 threads) | static, `split` | the same plateau (COMB 20.0 to 20.3 %) and the same unfinished legalisation after 20 to 40 minutes; stopped |
| L2 and flow seed 1 | heap, `split`, with the DIB move | both failed at once: L2 "Unable to find legal placement for all cells", flow "Unable to find legal placement for cell `u_core.g_bank[5].u_bank.g_way[0]...` after 10001 attempts" |
| L2 and flow seed 1 | static, each bank's region 7 and 9 columns past its EBR sites instead of 5 (a trial option, not kept) | the plateau was 19.6 % (7) and 18.4 % (9), and legalisation again did not finish within 20 minutes; stopped |

The floorplan reported a grant block of 15,014 logic cells in a box of 26,880 sites (56 %) and 32,587 (L2) or 36,593 (flow) bank cells in 16 regions. The RTL changes since r11 are small (two 16-bit registers and two more thermometer bits per queue at the admission, and a counter at the route), so the failure is not explained by cell count. The heap placer names a bank 5 cell, and bank 5's region lies mostly inside the grant box, where eight bank regions and the grant block share the middle of the die. nextpnr's tracker has a report that strict legalisation searches around a cell's current position and cannot bring a cell back inside its region (YosysHQ/nextpnr issue 1784), which fits a run that spins rather than fails. Widening the bank regions did not lower the overlap much, so the next step is to count demand against sites in each overlapping area (grant box, bank bands 58 to 80 and 70 to 93) rather than per region, and to try the grant box without the bank regions that cross it. Neither was run.

## Hold move

`HOLD_MOVE=1` adds `flow/hold_move.py` before routing. The two heap runs carried it but failed before placement ended, so the move has still not run on a full image.
