# shell-lock: the shell placed once and locked in both images

Place-and-route runs of the RTL of commit 9cc6db7 (that of run `pnr-r6`, tree N6) with nextpnr-ecp5 0.11.1 through the `make pnr` rule (`--85k --package CABGA554 --speed 7 --placer static --router router2 --threads 2`, `FLOORPLAN=split`, timing-driven), two runs side by side, each synthesized once with `make synth`. The flow scripts are those of the commit named in each row. The reference is always L2 seed 1, and a locked run takes every shell cell from it through `SHELL_LOCK`.

## Cause

nextpnr's ECP5 packer turns a LUT and the flip-flop it feeds, a carry chain and a LUT RAM with its write port into clusters of fixed relative position. The static placer treats a cluster as fixed when the first cell of its root's group has a bel, legalises only the root of each cluster and skips a root that already has one, so a cluster that was locked in part keeps its unlocked cells without a bel. The annealing refinement then asks for the location of such a cell's empty bel, and the index into the chip database is out of range (`relptr.h:56`). This reading of nextpnr's static placer (`common/place/placer_static.cc`) and annealer (`placer1.cc`) was not checked in a debugger, but the crash of LB and the clean refinement of every run that locked whole clusters agree with it. The committed lock left 164 clusters of the flow image locked in part:

| Clusters | Cells left unlocked |
|---|---|
| 118 carry chains | the feed cells that nextpnr adds at each end, whose keys (`@FCI~`) name no shell net and repeat |
| 34 LUT RAM slices of the SRAM ports' return queues | the core's merge buffer flip-flops packed beside the read outputs |
| 10 LUT and flip-flop pairs | the core flip-flops fed by the shell's `txq_room` LUTs |
| 2 | nextpnr's constant drivers (`$PACKER_VCC`, `$PACKER_GND`), each packed with one flip-flop of constant data |

Freeing every carry chain, as run `pnr-r2` tried, leaves the other 46. Once every cluster was whole, the images still packed the shell differently, for two reasons. The packer chooses by the order in which it meets the cells, which differs between the two netlists: the constant driver shares a slice with the first flip-flop of constant data that it meets (`framer.note` in L2, `framer.block_seen` in flow), and an output that feeds several flip-flops shares a slice with the first of them, so the flow image paired 47 shell flip-flops with other LUTs than L2 did, and its locked route failed on one of them:

```
ERROR: Failed to route arc 0.0 of net 'u_shell.u_link_rx.u_fabric.u_framer.accept', from X12/Y33/F2_SLICE to X14/Y25/DI4_SLICE.
```

The core also decides part of the shell's configuration. The packer folds a constant that the core drives into a shell input into the shell LUT's contents (17 LUTs differed), and a shell flip-flop fed by a core LUT shares its slice with that LUT in one image and takes a core flip-flop's output through routing in the other (`u_regs.command_agent.held[119]`).

## Fix

`flow/placement_keys.py` gives every cell of a cluster that holds a shell cell a key of its own, the path of cluster nets from the cluster's first named shell cell, so nextpnr's feed cells and the core cells in shell slices (partners) are known in both images. `flow/lock_shell.py` places each such cluster whole and stops before placement on a repeated key, a missing or extra place, a bel taken twice, a cluster locked in part or a flip-flop placed apart from the LUT it is paired with. A partner that only one image has is placed beside its shell cell. `flow/pair_shell.py` runs before packing in every route, the reference included, and fixes the packer's choices:

| Case | Change | L2 | flow |
|---|---|---|---|
| shell flip-flop whose data the shell holds constant | a constant LUT of its own | 29 | 29 |
| shell input that the core holds constant | driven from a constant LUT in the core instead | 198 | 163 |
| shell flip-flop fed from outside the shell | takes its data through a shell LUT passing input A | 155 | 155 |
| LUT, carry or LUT RAM output feeding several flip-flops | the first shell flip-flop keeps it, each other one gets a LUT passing input A | 258 of 250 outputs | 258 of 250 outputs |

The hook adds 443 logic cells to L2 (54,931 against 54,488 in run LA, with 36,777 flip-flops in both).

## Attempts

| Run | Commit | Image, seed | Lock | Result |
|---|---|---|---|---|
| LA | keys of 039d7a0, no pairing hook | L2, 1 | none | routed, reference of LB to LD |
| LB | 9cc6db7 | flow, 1 | committed lock | `Assertion failure: index < length (relptr.h:56)` at the refinement's first iteration, after 6 min |
| LC | 9cc6db7 | flow, 1 | committed lock, every cluster cell left free (9,476 cells locked, 8,046 free) | `Assertion failure: slot == nullptr (ecp5/arch.h:585)` at the refinement's first iteration, not analysed |
| LD | lock of 039d7a0, no pairing hook | flow, 1 | whole clusters | stopped by the lock: the constant driver's partner differs |
| LE | 039d7a0 | L2, 1 | none, constant LUTs for the shell's own constants | routed, reference of LF and LG |
| LF | 039d7a0 | L2, 2 | whole clusters | routed, shell identical to LE |
| LG | 039d7a0 | flow, 1 | whole clusters | placed, routing failed on a flip-flop paired with another LUT than in LE |
| LH | d314e6e | L2, 1 | none, constant and shared-output LUTs | routed, reference of LI and LJ |
| LI | d314e6e | flow, 1 | whole clusters | routed, shell bels identical to LH, 18 cells with other parameters |
| LJ | d314e6e | L2, 2 | whole clusters | routed, shell identical to LH |
| LK | 4c49e53 | L2, 1 | none, all four pairing rules | routed, reference of LL and LM |
| LL | 4c49e53 | flow, 1 | whole clusters | routed, shell identical to LK |
| LM | 4c49e53 | L2, 2 | whole clusters | routed, shell identical to LK |
| LN | 4c49e53 | flow, 2 | whole clusters | routed, shell identical to LK |

A first form of the constant LUTs covered every shell flip-flop of constant data. L2 has 74 and flow 31, because the L2 core drives 43 of the shell's inputs with constants, so those LUTs would have made the images differ further. Only the shell's own constants (29, read from the shell's netlist) now get one.

## Comparison

`flow/compare_shell.py` compares two routed images. The shell is every cell whose key names a shell cell (named `u_shell.`, made by nextpnr for the shell, or added by the pairing hook) and every cell on a pad, I/O logic or clocking site (PLL, global and edge clock buffers, clock dividers), partners left out. Two images have the same shell when, for every such cell, the line of the placement file written before routing (key, bel and every cell parameter) is byte-identical, every pad located in the constraints is placed, and the text configurations agree byte for byte in the settings (every line but routing arcs) of every pin, bank, DQS, edge clock and PLL tile. Routing is not compared, as the router routes each image anew.

| Pair | Shell cells | Differing | Pads | Pin tiles |
|---|---|---|---|---|
| LE and LF | 18,222 | 0 | 165 | 202, same |
| LH and LJ | 18,198 | 0 | 165 | 192, same |
| LH and LI | 18,198 | 18, all on the same bels | 165 | 192, same |
| LI and LJ | 18,198 | 18 | 165 | 192, same |
| each of the six pairs of LK, LL, LM and LN | 18,353 | 0 | 165 | 192, same |

For LK and LL the sorted shell lines are 2,718,828 bytes in each image and the pin tiles' settings 3,816 lines in 192 tiles, and both are byte-identical (SHA-256 c97cd52ceb5726a3... and 8963c749df5ba014...). The 18 cells of LH and LI differed only in parameters that the core decided, before the last two pairing rules:

```
u_shell.u_link_rx.u_fabric.u_framer.slot_head_TRELLIS_FF_Q_10_CE_LUT4_Z: X9/Y42/SLICEC.K1 INITVAL=1111111100000000 / INITVAL=1111000011110000
u_shell.u_regs.command_agent.held_TRELLIS_FF_Q_119: X49/Y3/SLICEA.FF0 SD=1 / SD=0
```

The comparison fails when it finds no shell cell, fewer pads than the constraints locate, a repeated shell key, no pin tile or an unparsed line. Planted on copies of LH's files, a shell flip-flop moved by one row, a pad drive changed from 8 to 4 mA in 45 pin settings, nine pads removed and an empty placement were each caught (exit status 1). Its self-test (`make shell-selftest`, part of `make test`) plants 13 faults and checks six cases that must pass, in under a second. The last row comes from `make pnr-locked LOCK_RUNS="flow-s1 l2-s2 flow-s2"`, which kept the routes of LK, LL and LM as newer than their inputs, made LN, compared the six pairs and exited with status 0 in 16 minutes. With one shell flip-flop of LM's placement moved by one row, the same target without LN failed on the two pairs holding LM.

## Timing

Frequencies are nextpnr's after routing, in MHz. capture_clk, mgmt_clk and the SPI clock pass in every run, and the crossing check has no fault in any routed run.

| Run | Image, seed | Lock | Time | core_clk | rx_clk | tx_clk | sram_clk |
|---|---|---|---|---|---|---|---|
| LA | L2, 1 | none | 17 min 8 s | 67.46 | 127.55 | 121.30 | 131.54 |
| LE | L2, 1 | none | 24 min 59 s | 67.71 | 144.57 | 117.67 | 118.20 |
| LF | L2, 2 | LE | 21 min 28 s | 65.81 | 140.77 | 123.89 | 111.22 |
| LH | L2, 1 | none | 14 min 39 s | 68.51 | 141.56 | 131.32 | 151.68 |
| LI | flow, 1 | LH | 16 min 58 s | 61.16 | 140.79 | 120.11 | 144.63 |
| LJ | L2, 2 | LH | 12 min 37 s | 69.22 | 142.47 | 133.21 | 141.42 |
| LK | L2, 1 | none | 13 min 56 s | 64.43 | 140.75 | 142.49 | 134.99 |
| LL | flow, 1 | LK | 15 min 4 s | 68.06 | 149.77 | 134.90 | 146.84 |
| LM | L2, 2 | LK | 10 min 59 s | 67.13 | 142.17 | 131.30 | 141.36 |
| LN | flow, 2 | LK | 15 min 46 s | 63.99 | 150.33 | 139.51 | 136.69 |

LA repeats run KE of `pnr-r6` exactly. The unlocked flow image on the same RTL took 21 to 25 minutes on the four seeds of `pnr-r6` (core_clk 58.48 to 64.61 MHz, 58.48 on seed 1), and the locked flow routes LI, LL and LN took 15 to 17 minutes with core_clk at 61.16 to 68.06 MHz, so on these seeds the lock neither slowed the flow route nor lowered its core_clk. This is not a controlled comparison, as the pairing hook also changes the netlist and no unlocked flow route was made with it. The locked shell keeps the reference's shell placement, and with it the reference's shell clocks: LE missed tx_clk and sram_clk, and so did its locked L2 image on sram_clk. The reference must therefore be a route whose shell meets its clocks, as LH and LK do.

## Not checked

The comparison covers placement and pin settings, not the routing of shell nets, which differs between images, so the shell's routed timing differs as well (tx_clk 142.49 MHz in LK, 134.90 in LL). Neither image was packed into a bitstream or simulated as a netlist with the added LUTs, flow seeds 3 and 4 and L2 seeds 3 and 4 were not run with the lock, and `make pnr-locked` made only LN and did not repeat LK to LM. The crash of LC was not analysed. The cluster rules follow the nets of nextpnr 0.11.1's ECP5 packer (carry, flip-flop data and LUT RAM write nets), and a cluster of another kind would be caught by the lock only if it left a cluster in part.
