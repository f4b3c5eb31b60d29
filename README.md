# chiusi-nse lookup engine

An exact-match lookup coprocessor for the Lattice ECP5 LFE5U-85F-7BG554C. A network processor sends lookup requests over a 24-lane LVDS link at 480 Mb/s per lane, and the engine answers each one with a miss, a hit with a 28-bit result, or an error, over a 12-lane link. Keys are hashed into 16 on-chip banks of 512 buckets, matched against the bucket's ways, and a hit reads its result from two mirrored 36-bit synchronous SRAMs. A host inserts, deletes and reads back entries over a 50 MHz SPI register port while traffic runs.

One SystemVerilog source builds two images.

| Image | `VARIANT` | Key | Slots | Required rate |
|---|---|---|---|---|
| L2 | 0 | MAC and VLAN, 60 bits | 32,768 | 120 M lookups/s |
| Flow | 1 | IPv4 5-tuple, 104 bits | 16,384 | 75 M lookups/s |

## Documents

- `doc/specification.rst`: the design, rates, clocks, crossings, link rules, ordering, resets, latency and resources.
- `doc/interface.rst`: everything seen at the pins and registers: link frames, SPI transfers, register map, table and result word formats.
- `doc/design_review.rst`: the review table, with the test or run that covers each finding.
- `runs/`: a record of each run that decided something.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `le_top.sv`, `shell/` (link, SRAM ports, register port, clocking), `core/` (hash, queues, picker, banks, result path, update engine), `common/` |
| `sim/` | behavioural models of the ECP5 primitives that the tools provide only as black boxes |
| `tb/` | the top-level testbench; `tb/unit/` holds unit testbenches |
| `model/` | the bit-exact Python model, scenario generator and log checker; `model/murphi/` the protocol models |
| `constraints/` | pin and clock constraints |
| `flow/` | synthesis, place-and-route and check scripts |
| `tests/cases/` | scenarios written by the project |

## Build and test

The tools are Yosys (with `read_slang`), nextpnr-ecp5 with the Trellis database, ecppack, Verilator 5, Icarus Verilog, Python 3 with pytest and docutils, and Debian's rumur for the protocol models.

The test command, which `.ci/run` runs:

    make test

It runs the model's unit tests, parses every document, checks the pin plan against the package database, runs the routed crossing check's self-test, lints both images, runs the CI scenarios of both images through the top-level testbench against the model together with the testbench's own planted faults, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone it takes about 19 minutes.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their per-unit statistics in `build/synth/` |
| `make pnr SEED=n` | placed and routed images in `build/pnr/`, each followed by the routed crossing check, with the floorplan of `flow/floorplan.py` (`FLOORPLAN=none` for none), timing-driven unless `PNR_TIMING=--no-tmdriv`; nextpnr exits with an error while a clock misses its target, which fails the target, and still writes the log, the report and the configuration (as `.config.tmp`); with `SHELL_LOCK=<placement>` every shell cell is placed from a reference run |
| `make bit` | bitstreams in `build/bit/` |
| `make model` | the Murphi protocol models, checked with rumur |
| `make sim-full` | the full-length release scenarios of both images, outside CI |
| `make sim-resets` | one CI scenario per clock domain, with that domain reset alone in mid-traffic |
| `make sim-coverage` | line coverage of the RTL over the CI scenarios |
| `make full` | every full-size result: models, place and route of both images on four seeds, full-length simulations |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Status

The figures below come from the runs recorded in `runs/`, each of which names its tree. The release simulations and syntheses are at commit f64d458, and the place-and-route attempts of run `pnr-r3` at commits 3338ac8 to f64d458 and one uncommitted tree that the record describes. The CI-set, coverage and domain-reset figures come from working trees between commits bc2d23a and 3dde17c. CI (`make test`) passed from a fresh clone with an empty home at commit 8bb4f3d in 14 minutes; the commit after it changes only this README.

Met:

- Both images simulate end to end at full width through the pins (24 receive lanes, 12 transmit lanes, 16 banks, both SRAMs) with every reply matching the model: L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s over a full table, under uniform and Zipfian (0.99) keys, with the host clock 100 ppm slow, lane skew, CRC errors in both directions and 400 concurrent SPI commands. The worst pin-to-pin latency was 1,532 ns (L2) and 1,531 ns (flow) against the 2 us bound (run `sim-full-r3`, commit f64d458).
- One hot key at the full rate of each image with updates of that key: worst latency 1,016 ns. Two hot keys in one bank at the per-bank limit of 72 M/s: worst latency 1,015 ns (run `sim-full-r3`).
- The pin plan passes its check against the package database, and nextpnr accepts every pin and edge clock (runs `pins`, `shell-eclk`, `pnr-l2-r1`).
- Both protocol models pass and catch their eight seeded bugs (runs `model-link`, `model-bank`).
- Line coverage of the RTL by the CI scenarios is 91.8 % (run `sim-ci`).
- Both images synthesize and pack: L2 takes 51,389 logic cells (61 %), 36,149 flip-flops and 139 of 208 EBRs, flow 55,589 logic cells (66 %), 41,288 flip-flops and 139 EBRs (runs `synth-r3`, `pnr-r3`).

Open: see the known issues.

## Known issues

- Neither image has routed, so the place-and-route half of the first full build is not done and timing is not closed. In run `pnr-r3` the heatmaps of router2 traced the congestion first to the 288-bit gather of the read token's bucket over all 16 banks (now eight 36-bit beats per bank) and to banks whose EBRs the placer spread over two rows and up to 103 columns (now held by `flow/floorplan.py`). What remains is inside the banks: the bucket registers, their EBR outputs, the compares and the keys carry most of the overuse, and router2 settled at about 14,000 overused wires for L2 and 18,000 to 20,000 for flow, timing-driven or not. With a channel of free EBR sites down the middle of the die (`FLOORPLAN=split`, now the default), L2 reached 10,400 to 12,800 and rose again, and flow was at 12,100 to 13,600 and falling slowly when the runs were stopped. Registering the EBR outputs inside the block RAMs, per-way regions on both sides of each EBR row and per-way key copies are the next things to try; none has been tried. The placer's estimates with the floorplan are core_clk 28 to 39 MHz against 75, rx_clk 78 to 115 MHz, tx_clk 78 to 129 MHz and sram_clk 91 to 125 MHz against 120 (run `pnr-r3`).
- The shell lock is built (`flow/lock_shell.py`, `flow/compare_shell.py`) and placed every shell cell of the flow image, but nextpnr then failed an internal assertion in its annealing refinement, also with every carry chain left unlocked, so the cause is not yet known (run `pnr-r2`); it was not tried again with the floorplan. No pair of routed images exists, so the byte-identical shell placement is not yet shown.
- Retrain, epochs and the outstanding-tag map's error replies are not built. A receive, transmit or core reset alone in mid-traffic therefore loses or duplicates replies (`make sim-resets`: rx, tx and core fail, SRAM A and SRAM B pass). Review rows R6, R8, R14 and R17 stay open until they are.
- During a reset of one SRAM port, that port's request room reads zero, so the picker grants nothing until the port returns; the plan's rule that reads go to the other SRAM meanwhile is not built.
- The core does not yet learn of an SRAM reset before that SRAM's queue takes new items, does not steer reads away from it, and does not replay a mirrored write it missed; the response merge also counts an aborted write's return as an acknowledgement. The bank pipeline model shows that this can leave the mirrors different (review row R9).
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) hold the host at its outstanding limit and reach 2,003 ns, above the 2 us bound (run `sim-full-r3`). The specification's per-bank limit is therefore 72 M/s, at which the worst latency is 1,015 ns.
- The testbench's smoke test on the synthesized netlist is not built, because a netlist has no backdoor for loading the table and the generator cannot yet make a scenario that starts from an empty table.
- Liveness is not checked by the protocol models, and the two-tag link model runs with a window of one frame only.
- The async FIFO's unit test has no synchronizer skew, so it neither showed the reset race found by the routed crossing review nor shows its fix.
- The changes made since the design review (misses through the SRAM queues, the outstanding and per-bank limits, the result word's check columns, the receive edge clock bridge, the read token's beats and the floorplan) have not had a review of their own.
- The per-entry hit bit and aging sweep, which follow the first release, are not built.
