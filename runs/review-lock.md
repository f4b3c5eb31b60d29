# review-lock: review of the shell lock's placement and comparison scripts

`flow/pair_shell.py`, `flow/lock_shell.py`, `flow/compare_shell.py`, `flow/dump_placement.py`, `flow/placement_keys.py` and the `pnr-locked` target were read against the rule that both routed images have the same shell placement and pins: every shell cell on the same bel with the same parameters, every pad on the same site with the same I/O settings, and the same edge clocks and clock tree settings. The comparison was run on the routes of run `pnr-r16` and on copies of them with one planted difference each, outside the repository. No place and route was run. The scripts before the review are those of commit 06217b2, the fixes are commits 0bf4f43 (comparison) and baf1b1a (`pnr-locked`), and the self-test's cases were committed first, in 58a94a4, where 15 of its 45 cases failed.

## Findings

| Finding | Severity | Case | Outcome |
|---|---|---|---|
| 1. The top pins' drive, slew rate, pull mode and hysteresis (PIOT tiles) and the 13 pins beside the block RAM rows (MIB_CIB_LR tiles: five receive data pins, six SRAM B pins, the two SPI data pins) were not compared | serious | 4 mA drive on one SRAM A pin, or an LVCMOS25 receive pin, passed | fixed, R39: 258 pin tiles compared per route against 192 |
| 2. No arc of a pin or clock tile was compared, and no global buffer or centre mux tile was read | serious | another edge clock source, edge clock 0 for an I/O logic on edge clock 1, or another PLL output into a global buffer passed | fixed, R40: arcs compared in pin, edge clock, global buffer, centre mux and PLL tiles, a PLL's reference inputs left out |
| 3. `make pnr-locked` compared the files of an earlier route when a route failed, and the earlier `.config` when a route missed timing | serious | each passed on copies of the pnr-r16 files (below) | fixed, R41 |
| 4. The comparison ran without configurations or constraints, and the placement file holds no I/O setting | moderate | the self-test's inputs without configurations or constraints passed at 58a94a4 | fixed, R42: both are required |
| 5. The routed LUT bits of the shell differ between images, because the router permutes LUT inputs after the placement file is written | weakness | 4,473 to 4,729 of 12,860 shell LUTs | stated, R43; not changed |

The rest of the cases found no fault. A shell cell on another bel, with another parameter or LUT content, missing, renamed or repeated fails, and so does a pad on another site, a changed input delay (the I/O logic's `DELAY.DEL_VALUE` is a cell parameter), a moved or changed edge clock divider, PLL or global buffer, and a core cell on an I/O logic site. A core cell in a shell slice is not a shell cell and is not compared, and the slice's shared clock, clock enable and reset settings must agree for the placer to put it there. The pre-route hold pass moves only cells bound no stronger than weak (`flow/hold_floorplan.py`), and the placement file is written after it, so a shell cell it moved would show.

## Planted differences

Each case is one change to a copy of the flow seed 1 route's placement or configuration, compared with the L2 seed 1 reference as `pnr-locked` does. Exit 1 is a difference found.

| Change | Before | After |
|---|---|---|
| rx clock divider placed at CLKDIV0 | 1 | 1 |
| one shell LUT's INITVAL | 1 | 1 |
| `rx_data_pad[0]` from `INPUT_LVDS` to `INPUT_LVCMOS25` (PICL1) | 1 | 1 |
| `CLKDIV_L1.DIV 2.0` to `4.0` (ECLK_L) | 1 | 1 |
| SRAM A pin `DRIVE 8` to `4` (PIOT0) | 0 | 1 |
| `rx_data_pad[7]` from `INPUT_LVDS` to `INPUT_LVCMOS25` (MIB_CIB_LR) | 0 | 1 |
| edge clock 0 source, PLL T `CLKOP` to `CLKOS` (ECLK_L arc) | 0 | 1 |
| an I/O logic from `BNK_ECLK0` to `BNK_ECLK1` (PICL0 arc) | 0 | 1 |
| global buffer 0 input, PLL S `CLKOS2` to `CLKOS3` (LMID_0 arc) | 0 | 1 |

The files of an earlier route were planted in a build folder of links to the pnr-r16 files, and `make -o <reference placement> pnr-locked LOCK_RUNS=flow-s1` was run on it, with `MAKE=false` where the route itself had to fail.

| Case | Before | After |
|---|---|---|
| earlier `.config` beside a newer `.config.tmp` with a changed pin type | exit 0 | exit 2, `pin tile MIB_R12C0:PICL1 differs` |
| earlier `.config` alone, older than the placement | not run | exit 2, `locked/flow-s1.config is older than locked/flow-s1.place, so it comes from an earlier route` |
| placement older than the reference's, the route failing | exit 0 | exit 2, `locked/flow-s1.place is missing or older than the reference's` |

`make shell-selftest` now plants 46 cases in the small inputs of `tests/cases/shell` and passes all of them. The case of a changed PLL reference input became a case that must pass, with a changed PLL feedback arc as the one that must fail. With every arc of the clock tiles left out, as a test of the self-test, four of its cases failed.

## The routes of pnr-r16

Before the fix, the reference against L2 seed 2 and flow seed 1 passed with `165 pads, 192 pin tiles compared`. With the fix, all 28 pairs of the eight routes pass:

```
shell cells: 22247 and 22247, 0 placed differently, 165 pads, 258 pin tiles and 11 clock tiles compared
```

`make pnr-locked` on links to the pnr-r16 files, with the reference taken as made, skipped every route as newer than its inputs, compared the 28 pairs and exited with status 0 in 1 min 52 s.

Compared with every arc, five of the seven locked routes differed from the reference in a PLL tile. The 25 MHz reference reaches both PLLs through the fabric, the router brings it to either of a PLL's two reference inputs, and a select in the CIB tile beside the PLL (`PLLCSOUT_PLLREFCS`) takes that input:

| Route | PLL T input | PLL S input |
|---|---|---|
| L2 s1, reference | REFCLK1 | REFCLK1 |
| L2 s2 | REFCLK1 | REFCLK0 |
| L2 s3 | REFCLK0 | REFCLK0 |
| L2 s4 | REFCLK0 | REFCLK1 |
| flow s1, s2 | REFCLK1 | REFCLK1 |
| flow s3, s4 | REFCLK1 | REFCLK0 |

This is routing of the reference net, so the comparison leaves these arcs out. Dividers, feedback and every PLL word are compared and agree.

The routed LUT bits were counted by reading the `SLICEx.Kn.INIT` word of every shell LUT site from both configurations. 4,473 differ between the reference and L2 seed 2, 4,729 with flow seed 1 and 4,642 with flow seed 4. One of them, as placed and as routed in the reference:

```
u_shell.u_link_tx.u_fabric.u_framer.crc_word_LUT4_Z_19_D_LUT4_Z_C_LUT4_Z  X5/Y12/SLICED.K1  INITVAL=0000111111110000
.tile R12C5:PLC2  word: SLICED.K1.INIT 0101010110101010
```

The router moved the net from input C to input A. nextpnr 0.11.1 has `--disable-router-lutperm`, which was not tried.

## Not checked

No route was made with the changed `pnr` rule, whose removal of earlier outputs was checked with `make -n` only. The pairing and lock hooks were read but not run, since no packing or placement ran. The comparison holds sites and parameters, so the shell's connections are compared nowhere. The centre tiles that share a group with block RAM settings (EBR_CMUX, DSP_CMUX) are not compared, and the shell uses none of their DCS or centre buffers. The counts of routed LUT bits and of the PLL inputs came from short scripts run for this review, which are not committed. `flow/floorplan.py`, `flow/hold_move.py` and nextpnr's placers and router were not read.
