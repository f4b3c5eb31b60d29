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

It runs the model's unit tests, parses every document, checks the pin plan against the package database, runs the routed crossing check's self-test, checks the bank's hand-placed block RAM pins against yosys's own mapping, lints both images, runs the CI scenarios of both images through the top-level testbench against the model together with the testbench's own planted faults, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone it takes about 13 to 19 minutes.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their per-unit statistics in `build/synth/` |
| `make pnr SEED=n` | placed and routed images in `build/pnr/`, with the floorplan of `flow/floorplan.py` (`FLOORPLAN=none` for none), timing-driven unless `PNR_TIMING=--no-tmdriv`; nextpnr exits with an error while a clock misses its target and still writes the log, the report and the configuration (as `.config.tmp`), so the target prints the run's summary and runs the routed crossing check first and then fails; with `SHELL_LOCK=<placement>` every shell cell is placed from a reference run |
| `make bit` | bitstreams in `build/bit/` |
| `make model` | the Murphi protocol models, checked with rumur |
| `make sim-full` | the full-length release scenarios of both images, outside CI |
| `make sim-resets` | one CI scenario per clock domain, with that domain reset alone in mid-traffic |
| `make sim-coverage` | line coverage of the RTL over the CI scenarios |
| `make full` | every full-size result: models, place and route of both images on four seeds, full-length simulations |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Status

The figures below come from the runs recorded in `runs/`, each of which names its tree. The routed images are from run `pnr-r4`: L2 on the tree of commit f0ef5fd (three seeds) and on commit bf929ee (one seed); the flow image has not yet routed. The release simulations and syntheses are at commit f64d458, the CI-set, coverage and domain-reset figures come from working trees between commits bc2d23a and 3dde17c, and the commits since f64d458 were checked with the core unit testbenches and `make sim-ci` only. CI (`make test`) passed from a fresh clone with an empty home at commit bf929ee in 13 minutes. The commits after it change documents and records, and one (6a9d875) drives a bank's byte write enables from one place instead of eight identical copies; that commit passed lint, the core unit testbenches and `make sim-ci`, but not CI from a fresh clone, and it was not placed. The commits after ccb352b register the async FIFO's reset flags, pipeline the link and the SRAM port, copy the shell's resets (run `ooc-shell`) and make the transmit side send two training blocks with S set before framing. They passed lint of both images, the FIFO, link and SRAM port testbenches, `make sim-ci`, `make mutants`, the crossing check's self-test and both syntheses, but not CI from a fresh clone or packing, and they were not placed. Commit 4e07426 reads the counters back to the register port one word at a time into a LUT RAM instead of holding wide shadow registers there; it passed lint, the unit testbenches, `make sim-ci`, `make mutants` and the synthesis of both images.

Met:

- Both images simulate end to end at full width through the pins (24 receive lanes, 12 transmit lanes, 16 banks, both SRAMs) with every reply matching the model: L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s over a full table, under uniform and Zipfian (0.99) keys, with the host clock 100 ppm slow, lane skew, CRC errors in both directions and 400 concurrent SPI commands. The worst pin-to-pin latency was 1,532 ns (L2) and 1,531 ns (flow) against the 2 us bound (run `sim-full-r3`, commit f64d458).
- One hot key at the full rate of each image with updates of that key: worst latency 1,016 ns. Two hot keys in one bank at the per-bank limit of 72 M/s: worst latency 1,015 ns (run `sim-full-r3`).
- The L2 image is placed and routed, every pin and edge clock on its site: on three seeds of the tree of commit f0ef5fd with 53,015 of 83,640 logic cells (63 %), 32,630 flip-flops and 139 of 208 EBRs, and on one seed of commit bf929ee with 53,030 cells (run `pnr-r4`, runs AA to AC and EA).
- The flow image synthesizes and packs into 55,589 logic cells (66 %), 41,288 flip-flops and 139 EBRs at commit f64d458 (runs `synth-r3`, `pnr-r3`), and places with the floorplan (run `pnr-r4`).
- The routed crossing check passes on three of the four routed L2 images, every crossing within its bound (run `pnr-r4`).
- The pin plan passes its check against the package database (run `pins`).
- Both protocol models pass and catch their eight seeded bugs (runs `model-link`, `model-bank`).
- Line coverage of the RTL by the CI scenarios is 91.8 % (run `sim-ci`).

Open: see the known issues.

## Known issues

- Timing is not closed. In the routed L2 images core_clk reached 36.1 to 42.9 MHz against 75, rx_clk 89 to 107 MHz and tx_clk 102 to 114 MHz against 120, and sram_clk 117 to 123 MHz, which meets 120 on two of the four (run `pnr-r4`). The worst core_clk path is the update engine's hash of the command key (23.6 to 27.7 ns); a flat XOR form met it but crowded the register port until routing stalled, so it needs registered stages instead. After it come the response merge's pop of the two SRAM return FIFOs (19.4 ns), the dispatch's write of every queue (17.6 ns), the route's SRAM request stage (17.1 ns) and the parse lane's frame assembly (16.2 ns), each needing a register stage or a nearer placement. The shell's clocks fail on reset fan-outs and the lane aligner's control, whose routing is three quarters of the delay. Out of context, with the changes of run `ooc-shell`, rx_clk reaches 164 to 170 MHz and sram_clk 175 to 192 MHz against the 160 MHz a unit is held to, and tx_clk 140 to 142 MHz, held by the block RAMs' unregistered outputs. These changes have not been placed and routed in either image.
- The flow image has not routed. After the bank changes that let L2 route (run `pnr-r4`), its overuse falls to 1,400 to 2,300 wires and stalls beside the register port, on the update engine's bucket register and key and on the register port's command, key, response and counter shadow registers, which the placer packs into about 25 by 25 tiles at the right edge with SRAM B's port. The variants tried and what remains to try are in the record. The counter shadow registers have since been replaced by a 32-word LUT RAM filled one word at a time (commit 4e07426), which takes 859 flip-flops and 169 LUT4s out of the synthesized shell for 16 distributed RAMs.
- On one of the four routed L2 images the crossing check fails: SRAM A's port reset reaches the I/O registers of its 36 data pins in 7.03 ns against the 6.31 ns phase budget (run `pnr-r4`, run AB). Each group of nine pins now takes its own copy of that reset on capture_clk, which has not yet been placed and routed.
- The shell lock is built (`flow/lock_shell.py`, `flow/compare_shell.py`) and placed every shell cell of the flow image, but nextpnr then failed an internal assertion in its annealing refinement, also with every carry chain left unlocked, so the cause is not yet known (run `pnr-r2`); it was not tried again with the floorplan. The byte-identical shell placement of the two images is therefore not yet shown.
- Retrain, epochs and the outstanding-tag map's error replies are not built. A receive, transmit or core reset alone in mid-traffic therefore loses or duplicates replies (`make sim-resets`: rx, tx and core fail, SRAM A and SRAM B pass). Review rows R6, R8, R14 and R17 stay open until they are.
- During a reset of one SRAM port, that port's request room reads zero, so the picker grants nothing until the port returns; the plan's rule that reads go to the other SRAM meanwhile is not built.
- The core does not yet learn of an SRAM reset before that SRAM's queue takes new items, does not steer reads away from it, and does not replay a mirrored write it missed; the response merge also counts an aborted write's return as an acknowledgement. The bank pipeline model shows that this can leave the mirrors different (review row R9).
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) hold the host at its outstanding limit and reach 2,003 ns, above the 2 us bound (run `sim-full-r3`). The specification's per-bank limit is therefore 72 M/s, at which the worst latency is 1,015 ns.
- The testbench's smoke test on the synthesized netlist is not built, because a netlist has no backdoor for loading the table and the generator cannot yet make a scenario that starts from an empty table.
- Liveness is not checked by the protocol models, and the two-tag link model runs with a window of one frame only.
- The async FIFO's unit testbench (`tb/unit/common/run.sh`) runs random resets of either side at the design's clock ratios, but it has no synchronizer skew, so it neither showed the reset race found by the routed crossing review nor shows its fix.
- The changes made since the design review (misses through the SRAM queues, the outstanding and per-bank limits, the result word's check columns, the receive edge clock bridge, the read token's beats, the floorplan, the banks' output registers and interleaved ways, and the quarter registers of the result buses) have not had a review of their own.
- The per-entry hit bit and aging sweep, which follow the first release, are not built.
