# Core units out of context

Each unit of the core was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F, CABGA554, speed grade 7, with `--out-of-context --freq 100 --placer static`. The target of 100 MHz is a third above the 75 MHz core clock. Seeds 1, 2 and 3 ran side by side. The command is `flow/ooc_bank.sh <unit> <variant> 1 2 3`, which fails unless every seed prints its frequency line and passes.

| Unit | Image | LUT4 | FF | EBR | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|
| le_bank | L2 | 566 | 1,202 | 8 | 162.1 / 163.7 / not run |
| le_bank | flow | 513 | 1,430 | 8 | 165.0 / 162.3 / not run |
| le_lanes (unpack and two hash lanes) | L2 | 804 | 2,042 | 0 | 169.6 / 153.8 / 135.8 |
| le_lanes | flow | 1,056 | 2,405 | 0 | 158.1 / 165.7 / 158.5 |
| le_route | both | 1,477 | 340 | 0 | 142.1 / 144.6 / 138.7 |
| le_merge | both | 545 | 419 | 0 | 136.2 / 126.7 / 127.8 |

Every unit meets 100 MHz on every seed that was run, in both images. The bank figures are from its third run, which used seeds 1 and 2 only.

## Critical paths

The bank is limited by the block RAM itself. Its path runs from the EBR read port to the bucket register, with no logic between them:

```
Info:   clk-to-q  5.05  5.05 Source g_ebr[5].ram.0.0.DOB3
Info:      setup  0.00  6.19 Source bucket_TRELLIS_FF_Q_48.M
Info: 5.05 ns logic, 1.14 ns routing
```

The compare logic after the bucket register is not on the critical path in either image, so the 104-bit flow compare costs no frequency. Without the bucket register the 5.05 ns clock-to-output would precede the compare, which is why the RAM output is registered.

The parse lanes are limited by routing of the clock enable of the 768-bit assembly register (1.50 ns logic, 5.87 ns routing on L2 seed 3). The route is limited by the pending count of the grant credit (2.93 ns logic, 4.28 ns routing). The merge is limited by the ECC correction from the syndrome register to the reply register (1.92 ns logic, 5.98 ns routing on seed 2).

## Changes between runs

The first run placed the first version of each unit. Before the second run the bank compare, the lane hash and the merge were rewritten as per-way and per-SRAM generate blocks, which Icarus needs, and the bank now selects its result bus with two plain enables. The route's grant permission became a register.

| Unit | Image | Run 1 LUT4 | Run 2 LUT4 | Run 1 worst Fmax | Run 2 worst Fmax |
|---|---|---|---|---|---|
| le_bank | L2 | 636 | 564 | 161.6 | 161.7 |
| le_bank | flow | 569 | 502 | 162.8 | 162.3 |
| le_lanes | L2 | 801 | 804 | 141.3 | 135.8 |
| le_lanes | flow | 1,061 | 1,056 | 136.8 | 158.1 |
| le_route | both | 1,485 | 1,477 | 140.9 | 138.7 |
| le_merge | both | 545 | 545 | 126.7 | 126.7 |

The merge netlist did not change between the runs and gave the same figures.

A third run of the bank followed the whole-core placement below, in which the write word register of le_core drove the EBR data inputs of all 16 banks over up to 158 tiles. Each bank now keeps its own copy of the write token data, one cycle behind the core's register, which costs 79 FFs per bank in L2 and 148 in flow. The bank stays at 162 MHz or more (566 and 513 LUT4). A write token's fetch must therefore come at least two cycles after the update engine hands it over, and le_core checks this in simulation. A flattened synthesis merges the 16 identical copies back into one, as the second whole-core placement showed (its copy still spanned 132 tiles), so the copy process carries a keep attribute, which holds them apart.

## Against the estimates

| Unit | Estimate | L2 | Flow |
|---|---|---|---|
| Bank storage and match, 16 banks | 16,000 LUTs, 128 EBRs | 9,056 LUTs, 128 EBRs | 8,208 LUTs, 128 EBRs |
| Parse and hash lanes | 1,800 LUTs | 804 | 1,056 |
| Response merge (route and merge) | 3,000 LUTs, 4 EBRs | 2,022 LUTs, no EBR | 2,022 LUTs, no EBR |

About half of the route is the 16-input OR of the two 68-bit bank result buses, at five LUT4 per bit. The four EBRs of the merge estimate belong to the reply FIFO, which sits in the shell. The whole core was also synthesized (not placed) with the dispatch and update units as they stood at the time. It came to 24,513 LUT4, 832 TRELLIS_DPR16X4, 2,663 CCU2C, 24,631 FF and 128 EBR for L2, and 26,512 LUT4, 1,184 TRELLIS_DPR16X4, 2,663 CCU2C, 28,005 FF and 128 EBR for flow.

## Whole core

The whole L2 core, with the dispatch and update units as they stood at the time, was placed out of context at its real clock with `FREQ=75 flow/ooc_bank.sh core 0 1 2`. Synthesis gave 24,956 LUT4, 24,739 FF and 128 EBR. The run did not finish.

```
Info:     Total LUT4s:     35820/83640    42%
Info: Max frequency for clock 'core_clk': 50.85 MHz (FAIL at 75.00 MHz)
Info:     213000 |    34160     178839 |  244   756 |    119119|      68.51    2070.03|
```

The frequency is the placer's estimate for seed 1 (seed 2 gave 55.91 MHz). Router1 still had 119,119 arcs to route after 2,070 s and was slowing, so both seeds were stopped. Router2 on the same placement still had about 38,500 overused wires after five iterations and was stopped too.

The placement explains most of it. The static placer spread the 8 EBRs of one bank over up to 65 columns and two EBR rows (bank 0 sits between x 24 and x 89 on rows 22 and 46), and the dispatch unit spans the whole die. Summed over the placed nets, the bucket registers carry 26% of the wirelength at an average of 27 tiles per net, the dispatch queues 15%, and the read-token bucket gather 9%.

A second placement kept each bank and its dispatch queue in a region around 8 neighbouring EBR sites of one row (`REGIONS=1`, flow/ooc_bank.py, six banks on row 22 and five each on rows 46 and 70). The placer's timing cost fell from about 920 to 561, but its estimate fell to 37.67 MHz, and routing had 150,617 arcs left when it was stopped. With the banks alone in their regions and the queues free, the estimate was 39.15 MHz (placement only). A later placement of the whole core, after the dispatch unit had changed and with the merged write copy, was estimated at 78.54 MHz, but routing stalled in the same way. Router1 still had 132,301 arcs to route after 1,755 s, and router2 had 46,142 overused wires after four iterations, when both were stopped. The whole core therefore needs a floorplan that keeps each bank's EBRs together and the picker's inputs short at the same time, which is not solved here.

## Failed and unchecked

A run of le_merge with `FREQ=250` shows the check failing:

```
merge v0 seed 1: ERROR: Max frequency for clock 'clk': 136.17 MHz (FAIL at 250.00 MHz)
exit 1
```

The logic that sits only in le_core (the OR of the 16 read-token buckets, the write word registers and the event counters) was placed only as part of the whole core, which did not route.
