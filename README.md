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

It runs the model's unit tests, parses every document, checks the pin plan against the package database, runs the self-tests of the routed crossing check, of the routed hold check, of the place-and-route summary and of the shell comparison, checks the bank's hand-placed block RAM pins against yosys's own mapping, runs the async FIFO's testbench in Verilator and Icarus, lints both images, runs the CI scenarios, the empty-table scenarios and the reset and retrain scenarios of both images through the top-level testbench against the model together with the testbench's own planted faults, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone it took 10 minutes at commit 4ec6632, on a machine that ran nothing else, and 15 to 16 minutes on earlier trees beside other runs.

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

The figures below come from the runs recorded in `runs/`, each of which names its tree. The head of this branch holds the whole function: the grant block, the SRAM reset handling, the link retrain with epochs and the outstanding-tag map, and the shell lock. The release simulations are at commit a68e844 (run `sim-full-r6`), the reset and retrain scenarios at commit ba26f2f (run `sim-resets`), and the last routed images are of trees before the link's retrain work (runs `pnr-r7`, `shell-lock`). The head itself does not yet route (run `pnr-r8`). CI (`make test`, with the reset and retrain scenarios) passed from a fresh clone with an empty home at commit 4ec6632 in 10 minutes, and the commits after it change documents and the floorplan's fill count, which `make test` does not run.

Met:

- Both images simulate end to end at full width through the pins (24 receive lanes, 12 transmit lanes, 16 banks, both SRAMs) with every reply matching the model: L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s over a full table, under uniform and Zipfian (0.99) keys, with the host clock 100 ppm slow, lane skew, CRC errors in both directions and 400 concurrent SPI commands. The worst pin-to-pin latency was 1,760 ns (L2) and 1,741 ns (flow) against the 2 us bound (run `sim-full-r6`, commit a68e844).
- One hot key at the full rate of each image with updates of that key: worst latency 1,133 ns. Two hot keys in one bank at the per-bank limit of 72 M/s: worst latency 1,137 ns (run `sim-full-r6`).
- A million lookups at the full rate of each image with 40 CRC errors in each direction and a receive, a transmit and a core reset in turn: every lookup answered once, those in flight across a retrain with status error, every other reply matching the model within 1,794 ns (run `sim-full-r6`).
- Every domain reset alone in mid-traffic (receive, transmit, core, SRAM A, SRAM B, register port), lane-lock loss on one lane and on all lanes, CRC bursts in each direction, the protocol models' cases and a host that acknowledges late: 21 of 22 scenarios pass with exactly one reply per request, errors only for requests in flight, no stale result and the table and both SRAMs intact (run `sim-resets`, commit ba26f2f). `make test` runs them.
- With one SRAM held in reset for 2.03 us at the full L2 rate, the engine sent 82.7 replies per us and the worst latency across the reset was 1,960 ns (run `sim-resets`).
- The grant loop lies within one grant block, which meets 109.7 to 115.9 MHz out of context (run `ooc-dispatch`), and the dispatch's unit testbench compares every head store with its entry store each cycle and catches its 23 planted faults (run `dispatch-unit`).
- On the tree of run `shell-lock`, the flow image and a second L2 seed were placed around the shell of an L2 reference route, and all 18,353 shell cells, 165 pads and 192 pin tiles of the four routes were identical in every pair; every shell clock met its target on all four (tx_clk 131.3 to 142.5, rx_clk 140.8 to 150.3, sram_clk 135.0 to 146.8 MHz against 120), with no crossing fault.
- The hold check (`flow/check_hold.py`) runs on every route from nextpnr's SDF and the speed grade 7 database, and its self-test catches twelve planted faults (run `hold`).
- The transmit fabric met 179.3 to 189.0 MHz out of context before the tag map (run `ooc-link`), and the link unit testbench passes in Verilator with 20 of 20 planted faults caught (runs `link-unit`, `ooc-link`).
- The pin plan passes its check against the package database (run `pins`).
- Both protocol models pass and catch their seeded bugs, the bank model with a second bank, paired grants and a held SRAM reset (runs `model-link`, `model-bank`, `sram-reset`).
- The four-state smoke run in Icarus passes with no unknown control output and no error in its log, and the link unit testbench passes in Icarus on three seeds, after an Icarus fault that left the tag map's set input unknown was worked around (commit 5b887e4).

Open: see the known issues.

## Known issues

- core_clk does not meet 75 MHz. The grant loop now lies within one grant block, as the plan places it, and out of context that block reaches 109.7 to 115.9 MHz (run `ooc-dispatch`, run 15). In the full images, before the link's retrain work was added, router2's timing-driven rip-up brought core_clk to 74.80 and 74.88 MHz (L2) and 74.50 MHz (flow) on one placement each, 0.02 to 0.09 ns short, with the last worst path running from the update engine to the dispatch's admission counts, which now cross in a register (run `pnr-r7`). The head does not finish routing (next item), so it has no routed figure, and the placer estimated its core_clk at 48.9 to 52.2 MHz (run `pnr-r8`). Hold is not met either (see below), so no seed of either image meets every clock, hold included.
- The images are full. The outstanding-tag map, held in 1,024 flip-flops with four write ports, added about 6,500 logic cells, so the L2 image takes 61,008 of 83,640 logic cells (72 %) and the flow image 66,314 (79 %) (run `pnr-r8`). In the link region the static placer's strict legalisation ran for over ten minutes, so the map is now left to the placer. A map in block RAM, which needs more than its two ports at the peak rate, was not tried.
- The head does not route. In four runs of commit 1f4f96c router2 reached its lowest count of overused wires (4,309 to 24,251) after 9 to 20 iterations and then diverged, with or without the timing-driven rip-up, and one flow seed stayed in the static placer's strict legalisation (run `pnr-r8`). The placer estimated tx_clk at 80.4 to 80.8 MHz and sram_clk at 79.8 to 80.3 MHz against 120 on this tree, against routed figures above 120 MHz on every earlier tree. The routed crossing check, the hold check and the shell comparison were therefore not run on it.
- Hold fails by 0.073 ns on 33 to 41 paths of every checked route, all into the DIB inputs of 36-bit block RAMs from the register beside them (run `hold`). The speed grade 7 database has no hold figure for those inputs on the write clock, so the check takes the larger neighbouring figure (0.228 ns), and it adds an assumed 0.3 ns for the skew of the global clock network, which nextpnr's SDF does not show. Before that margin the paths have 0.227 ns. No design change was made for them. The check also leaves out the input delay controls, the removal of asynchronous resets and the edge-clock to word-clock transfer inside the gearing.
- The shell lock works on the tree of its own run, on which the flow image and a second L2 seed routed with their shell byte-identical to the L2 reference (run `shell-lock`, runs LK to LN), but the head has not been routed, so the four locked seeds of each image and their comparison are not shown on it. The lock's pre-pack rules add about 440 logic cells to an image.
- After a core reset's retrain the device sets nak on duplicate request frames, each nak rewinds the host to a base that lags the device, and the loop lasts about 1.1 ms, during which replies fall to 70 to 76 M/s against 120 offered (run `sim-long-retrains`). No check fails, because the release scenarios check no minimum rate after a retrain. Setting no nak for a frame 1 to 16 behind the expected number removed it in a trial on a scratch copy, but that changes a rule of the link protocol, which has not been run through the link model, so it is not applied. The flow image's rate also dips after its receive retrain, and its cause was not traced.
- A request in flight across a retrain waits 25 to 49 us, because every retrain recalibrates each lane's input delay (runs `sim-resets`, `sim-full-r6`). The specification bounds latency at full rate and says nothing of requests across a retrain.
- `l2-sram-b-hold` fails: no request was in flight at SRAM B's abort, so its required error case was not reached (run `sim-resets`). `make sim-resets` runs it as a known failure listed in `tests/cases/resets.known`. During an SRAM reset the picker grants one fetch a cycle, so lookups of distinct buckets run at about 75 M/s and the engine sent 82.7 replies per us at 120 M/s offered.
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) hold the host at its outstanding limit and reach 2,010 ns, above the 2 us bound (run `sim-full-r6`). The specification's per-bank limit is therefore 72 M/s, at which the worst latency is 1,137 ns.
- The release set (run `sim-full-r6`) ran on commit a68e844. The transmit framer's acknowledgement stage (commit 18ca6fa) and the later commits were checked with `make sim-ci`, `make sim-resets` and the link unit testbench, not with the release set.
- The transmit fabric reaches 146.8 to 157.0 MHz out of context with the tag map, against the 160 MHz a unit is held to (run `ooc-link`).
- The four-state Icarus run is outside `make test`, which is near its twenty-minute aim with the reset scenarios, and it runs the L2 smoke scenario only. Icarus took a package constant in a port expression for an implicit wire, which left the tag map's set input unknown without a failed check until the run was made to fail on logged errors, and nothing in the flow stops such a case from coming back.
- The netlist runs are two-state and without cell delays, on the synthesized and not the routed netlist, with a table of at most 24 entries, and they stay outside `make test` because a build takes 11 minutes or more. Their failing case, a netlist with one net broken, was made by hand and is not a committed target (run `sim-netlist`). They take no reset plan.
- The dispatch's unit testbench runs in Verilator only, as Icarus does not take its unpacked structures, and it is not part of `make test`. The grant block's out-of-context runs use nextpnr's default router (run `ooc-dispatch`).
- Liveness is not checked by the protocol models, and the two-tag link model runs with a window of one frame only. The bank model's held SRAM reset fits only at one key and two results.
- The async FIFO's unit testbench (`tb/unit/common/run.sh`) runs random resets of either side at the design's clock ratios, but it has no synchronizer skew, so it neither showed the reset race found by the routed crossing review nor shows its fix. The FIFO's pointer clear is safe only while the other side's clear arrives a cycle after its flag, which a simulation check tests at the design's ratios but which would not hold at ratios of eight to one or more.
- Some planted faults are caught only by the core unit testbench and not by `make mutants`: the response merge taking an item without room and popping while full. A route reservation window shortened by one cycle is caught by no test, and the SRAM counter group's hold in the counter read-back is not exercised, because snapshots are at least 58 cycles apart in every test. Booking an SRAM that owes a write, and the merge ignoring a write's generation, are caught by no test (run `sram-reset`).
- The flow image's reset scenarios cover the receive, transmit and core resets only. SRAM and register port resets, the lane faults, the CRC bursts and the protocol models' cases run on the L2 image only, to keep `make test` near twenty minutes.
- The top-level reset scenarios find the end of each reset through internal names, and `l2-core-reset-mid-insert` accepts the old or the new result, as the interface allows, rather than the bank model's stronger outcome. The first access after a reset is timed only for the register port and the link domains.
- The widened lane-phase check at lock fires on a two-cycle settle count, but as well when narrowed to three cycles, so the added cycle has not been shown to catch anything by itself (run `link-unit`).
- The specification's resource rows for the unpack stage and the register port are from syntheses before their last changes.
- The changes listed at the end of the design review after the dispatch's head blocks (the grant block and its `single` cap, the route's answer queues, the token request register, the tag map in flip-flops, the transmit framer's stages and the shell lock's netlist rules) have not had a review of their own.
- The per-entry hit bit and aging sweep, which follow the first release, are not built.
