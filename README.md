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

It runs the model's unit tests, parses every document, checks the pin plan against the package database, runs the self-tests of the routed crossing check, of the routed hold check, of the place-and-route summary and of the shell comparison, checks the bank's hand-placed block RAM pins against yosys's own mapping, runs the async FIFO's testbench in Verilator and Icarus, lints both images, runs the CI scenarios, the empty-table scenarios and the reset and retrain scenarios of both images through the top-level testbench against the model together with the testbench's own planted faults, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone it takes about 14 to 19 minutes (15 minutes at commit 42686d4).

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their per-unit statistics in `build/synth/` |
| `make pnr SEED=n` | placed and routed images in `build/pnr/`, with the floorplan of `flow/floorplan.py` (`FLOORPLAN=none` for none), timing-driven unless `PNR_TIMING=--no-tmdriv`; nextpnr exits with an error while a clock misses its target and still writes the log, the report and the configuration (as `.config.tmp`), so the target prints the run's summary and runs the routed crossing and hold checks first and then fails; with `SHELL_LOCK=<placement>` every shell cell is placed from a reference run |
| `make pnr-locked` | the reference route (L2, seed `SEED`), then every other image and seed of `SEEDS` with the shell locked to it, then the shell cells, pads and pin settings of every pair compared by `flow/compare_shell.py`; fails if any pair differs or cannot be compared |
| `make bit` | bitstreams in `build/bit/` |
| `make model` | the Murphi protocol models, checked with rumur |
| `make sim-full` | the full-length release scenarios of both images, outside CI |
| `make tb-icarus` | the smoke scenario in Icarus, four-state, failing on any unknown control output |
| `make sim-netlist-l2`, `make sim-netlist-flow` | the empty-table scenario on the synthesized netlist of one image, with yosys's cell models, checked against the model, outside CI |
| `make sim-resets` | the reset and retrain scenarios of `tests/cases/resets.list`: each domain reset alone at the full rate, SRAM resets held for 2 µs, lane faults, CRC bursts and the protocol models' cases, part of `make test` |
| `make sim-coverage` | line coverage of the RTL over the CI scenarios |
| `make full` | every full-size result: models, place and route of both images on four seeds, the shell-locked set of `make pnr-locked`, full-length simulations |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Status

The figures below come from the runs recorded in `runs/`, each of which names its tree. Both images are placed and routed on the trees of commits fea28c8 and 42686d4 (run `pnr-r6`). The release simulations are at commit 178958d (run `sim-full-r5`), whose RTL is that of fea28c8; commit 42686d4 changes only the dispatch's head blocks, without a change of latency, and was checked with the unit testbenches and `make sim-ci`. CI (`make test`) passed from a fresh clone with an empty home at commit 42686d4 in 15 minutes. The commits after it change records and documents only.

Met:

- Both images simulate end to end at full width through the pins (24 receive lanes, 12 transmit lanes, 16 banks, both SRAMs) with every reply matching the model: L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s over a full table, under uniform and Zipfian (0.99) keys, with the host clock 100 ppm slow, lane skew, CRC errors in both directions and 400 concurrent SPI commands. The worst pin-to-pin latency was 1,736 ns (L2) and 1,630 ns (flow) against the 2 us bound (run `sim-full-r5`, commit 178958d).
- One hot key at the full rate of each image with updates of that key: worst latency 1,117 ns. Two hot keys in one bank at the per-bank limit of 72 M/s: worst latency 1,117 ns (run `sim-full-r5`).
- Both images are placed and routed at full size on all four seeds run on commit 42686d4 for each image, every pin and edge clock on its site: L2 with 54,488 of 83,640 logic cells (65 %), 36,777 flip-flops, 139 of 208 EBRs and 165 I/O pins, and flow with 59,740 logic cells (71 %), 42,810 flip-flops, 139 EBRs and 165 I/O pins (run `pnr-r6`, runs KE to KL).
- The shell meets every one of its clocks on ten of the twelve routes of run `pnr-r6`, and on seven of the eight of commit 42686d4: rx_clk 123.4 to 146.5 MHz and sram_clk 123.7 to 154.2 MHz against 120 on all twelve, tx_clk 121.3 to 135.8 MHz on ten, and capture_clk, mgmt_clk and the SPI clock on all twelve.
- The routed crossing check passes on all twelve routed images of run `pnr-r6`, every crossing within its bound.
- The four-state smoke run in Icarus passes with no unknown control output (run `sim-ci`).
- The empty-table scenario, a table filled from empty over SPI and then looked up, passes on the synthesized netlist of both images in Verilator, with yosys's cell models, and its log is identical to the RTL run's (run `sim-netlist`, commit 6e7d2c6).
- The pin plan passes its check against the package database (run `pins`).
- Both protocol models pass and catch their eight seeded bugs (runs `model-link`, `model-bank`).
- Line coverage of the RTL by the CI scenarios is 92.7 % (run `sim-ci`, commit 04bae50).

Open: see the known issues.

## Known issues

- core_clk does not meet 75 MHz. In the routed images of commit 42686d4 it reached 67.1 to 69.4 MHz (L2) and 58.5 to 64.6 MHz (flow) over four seeds each (run `pnr-r6`). On seven of the eight the worst path runs from a queue's head block into the picker's stamp comparators and grant tree, with 12.0 to 14.7 ns of routing, and on the eighth from the dispatch stage's key register to a queue's entry store, one wire of 15.9 ns. The head blocks and the picker take about 16,500 cells, and a region holding them with the stage in the middle of the die congested the router (run `ooc-dispatch`). Out of context, with the queues held beside their banks as in the full image, the dispatch reaches 105.8 to 110.1 MHz against 100 (run `ooc-dispatch`), so the grant loop between the head blocks and the picker has to be shortened in the full image, by a placement that fits or by a register stage in the loop.
- tx_clk misses 120 MHz on two of the twelve routes of run `pnr-r6` (116.95 MHz on run KC, 118.23 MHz on run KF), on the transmit framer's staging count and on its resend flag into the word select, and on seed 2 of both images in the shell's own runs (113.5 and 119.0 MHz, run `shell-full`). Out of context the transmit fabric reaches 137 to 138 MHz against the 160 MHz a unit is held to, limited by the block RAMs' unregistered outputs, and the receive fabric 156.9 MHz on one of two seeds (run `shell-full`).
- Hold timing is not checked. nextpnr-ecp5 0.11.1 reports setup figures only for this device, in its log and its report, and has no option for a hold analysis, so the release's hold requirement needs another check of the routed delays.
- On earlier trees one flow seed in three or four did not converge in the router (runs `pnr-r5`, `shell-full`); all eight routes of commit 42686d4 converged, in 48 to 137 iterations.
- The static placer's strict legalisation did not finish in 50 to 70 minutes with the register port held at the right edge once its counter store became a LUT RAM, and did finish with the register port left to the placer, which is what the floorplan now does. The cause inside nextpnr was not found (run `pnr-r5`).
- The shell lock is built (`flow/lock_shell.py`, `flow/compare_shell.py`) and placed every shell cell of the flow image, but nextpnr then failed an internal assertion in its annealing refinement, also with every carry chain left unlocked, so the cause is not yet known (run `pnr-r2`); it was not tried again with the floorplan. The byte-identical shell placement of the two images is therefore not yet shown.
- Retrain, epochs and the outstanding-tag map's error replies are not built. A receive, transmit or core reset alone in mid-traffic therefore loses or duplicates replies (`make sim-resets`: rx, tx and core fail, SRAM A and SRAM B pass). Review rows R6, R8, R14 and R17 stay open until they are.
- During a reset of one SRAM port, that port's request room reads zero, so the picker grants nothing until the port returns; the plan's rule that reads go to the other SRAM meanwhile is not built.
- The core does not yet learn of an SRAM reset before that SRAM's queue takes new items, does not steer reads away from it, and does not replay a mirrored write it missed; the response merge also counts an aborted write's return as an acknowledgement. The bank pipeline model shows that this can leave the mirrors different (review row R9).
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) hold the host at its outstanding limit and reach 2,011 ns, above the 2 us bound (run `sim-full-r5`). The specification's per-bank limit is therefore 72 M/s, at which the worst latency is 1,117 ns.
- The netlist runs are two-state and without cell delays, on the synthesized and not the routed netlist, with a table of at most 24 entries, and they stay outside `make test` because a build takes 11 minutes or more. Their failing case, a netlist with one net broken, was made by hand and is not a committed target (run `sim-netlist`).
- The four-state Icarus run is outside `make test`, so a change that breaks it is caught only when it is run by hand; it had been broken for several commits before it was run again (run `sim-ci`).
- The link unit testbench in Icarus (`SIM=icarus tb/unit/link/run.sh`) fails 5 of 202 checks in a short run, on the trees both before and after the shell changes of run `shell-full`; the cause was not traced. In Verilator it passes.
- The link testbench's planted fault `start_step_after_rewind` is caught only with the host clock 50 ppm fast on one seed since the transmit intake change, which is a fragile catch, and the widened lane-phase check at lock was not seen to fail on a bad input (run `shell-full`).
- The dispatch's unit testbench runs in Verilator only, as Icarus does not take its unpacked structures, and its out-of-context runs use nextpnr's default router and leave the ports untimed (run `ooc-dispatch`).
- Liveness is not checked by the protocol models, and the two-tag link model runs with a window of one frame only.
- The async FIFO's unit testbench (`tb/unit/common/run.sh`) runs random resets of either side at the design's clock ratios, but it has no synchronizer skew, so it neither showed the reset race found by the routed crossing review nor shows its fix. The FIFO's pointer clear is safe only while the other side's clear arrives a cycle after its flag, which a simulation check tests at the design's ratios but which would not hold at ratios of eight to one or more.
- Some planted faults are caught only by the core unit testbench and not by `make mutants`: the response merge taking an item without room and popping while full. A route reservation window shortened by one cycle is caught by no test, and the SRAM counter group's hold in the counter read-back is not exercised, because snapshots are at least 58 cycles apart in every test.
- The specification's resource rows for the unpack stage and the register port are from syntheses before their last changes.
- The unit testbench scripts build with eight Verilator jobs whatever the machine has.
- The changes made since the design review (misses through the SRAM queues, the outstanding and per-bank limits, the result word's check columns, the receive edge clock bridge, the read token's beats, the floorplan, the banks' output registers and interleaved ways, the quarter registers of the result buses, the update engine's beat-wise search, the merge's return buffers, the route's later request stage, the counters' word-wise read-back, the shell's reset copies and pipelining, the SRAM ports' output enable copies, and the dispatch's head blocks and second write stage) have not had a review of their own.
- The per-entry hit bit and aging sweep, which follow the first release, are not built.
