# pnr-r2: both images from separate shell and core netlists, the flow image with the shell locked

Place and route of the netlists of run `synth-r2` (commit 3dde17c) with nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 7 --placer static --router router2`, no allow-fail or allow-unconstrained option): L2 on seeds 1 and 2, and flow on seed 1 with every shell cell placed from the L2 seed 1 run by `flow/lock_shell.py`. None of the three finished routing within this session, so no routed timing, crossing check or shell comparison after routing exists yet.

An earlier attempt of the same run (r2 in the first record's terms) placed the older flat netlist for 35 minutes and then stopped at its pre-route hook, because the hook script had been changed under it to import a module that the run's environment could not find. Runs are now made from a clean export of a commit, with the flow scripts of that commit.

## Placement

The static placer and the annealing refinement took 22 minutes (seed 1) and 16 minutes (seed 2) on a machine loaded by simulations. The placer's estimates after placement:

| Clock | Target (MHz) | L2 seed 1 | L2 seed 2 |
|---|---|---|---|
| rx_clk | 120 | 65.5 | 55.7 |
| tx_clk | 120 | 88.3 | 82.7 |
| sram_clk | 120 | 121.1 | 114.6 |
| capture clock | 120 | 292.9 | 185.1 |
| core_clk | 75 | 50.3 | 58.4 |
| mgmt_clk | 50 | 81.4 | 91.4 |
| spi_sclk | 50 | 150.9 | 184.7 |

Against run `pnr-l2-r1`, sram_clk rose from 58 to 114 to 121 MHz and core_clk from 42 to 50 to 58 MHz, after the async FIFO's room was registered. The receive and transmit word clocks stay far below their out-of-context figures (118 to 137 MHz in run `ooc-link`), so their worst paths in the full design run to logic that the placer pulled away from the left edge.

## Routing

router2 did not converge. On seed 2, the overused wires fell from 77,701 to 38,483 in five iterations and then stopped falling:

```
Info:     iter=4 wires=1034730 overused=39316 overuse=41683 archfail=NA
Info:     iter=5 wires=1048349 overused=38483 overuse=40790 archfail=NA
Info:     iter=6 wires=1060158 overused=39182 overuse=41561 archfail=NA
```

Seed 1 took over ten minutes for its fourth iteration. Both runs were stopped after about 60 minutes of routing, seed 1 at its fourth iteration with 56,229 overused wires and seed 2 at its seventh with 40,855. The placement picture (`img/pnr-l2-s1-r2.png`, colours as in `pnr-l2-r1`) shows the cause: the bank queues and picker (green, 26,878 cells) are spread over the whole core area, around and between the banks (yellow-green), instead of sitting beside the EBRs of their own bank. Every queue's head and every grant then crosses the die, and the picker's registered 16 x 16 age matrix and grant tree are read by all 16 queues.

## Locked flow image

The hook placed every shell cell of the flow image from the L2 seed 1 placement (`shell lock: every shell cell placed from the reference`), and the static placer and its legaliser ran around them. nextpnr then crashed at the start of the annealing refinement:

```
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 3753, wirelen = 474461
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)
```

The first suspect was the carry chains, since a chain is a cluster whose members keep fixed offsets and the hook left some of nextpnr's own feed cells of a chain unlocked. A second run with every carry-chain cell left unlocked (a changed copy of the hook, not committed) crashed at the same point with the same assertion, so the chains alone are not the cause. Other clustered cells (distributed RAM with its write-port cell, I/O logic with its pad) remain suspects, and no smaller case has been made. Locking through nextpnr's placement API after its own placement, instead of through the BEL attribute before it, is the next thing to try.

## Next

Floorplan the core as the plan intends: a region per bank holding its queue, its match unit and its eight EBRs, with the picker between them, and the shell regions kept for the shell. Time the picker with its queues out of context at both key widths on more seeds (the version of commit 349d4cb met 100 MHz at 60 bits on two seeds before its last change). Then place and route both images again with the shell locked, compare the shell placement, and run the crossing check on the routed reports.
