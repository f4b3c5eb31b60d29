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
- `doc/handoff.rst`: for the board and network-processor teams: pins and banks, clocks, power-up and reset, the host's link duties, the register sequence that loads a table, the board figures of the I/O budgets and the release files.
- `doc/pins.rst`: the pin and bank plan.
- `doc/protocol_models.rst`: the Murphi models of the link and the bank pipeline, and what they leave out.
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

It runs the model's unit tests, parses every document, checks the pin plan against the package database and the pin document's table against the constraints, runs the self-tests of the coverage script, the routed crossing check, the routed hold check, the place-and-route summary, the shell comparison, the release manifest, the floorplan's region count and the I/O budget script, checks the bank's hand-placed block RAM pins against yosys's own mapping, runs the async FIFO's testbench in Verilator and Icarus and the tag map's, the dispatch's, the route's, the SRAM port's and the transmit framer's unit testbenches, lints both images, runs the CI scenarios, the empty-table scenarios and the reset and retrain scenarios of both images through the top-level testbench against the model, with every scenario's named covers and the testbench's own planted faults, runs the smoke scenario of each image four-state in Icarus, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone with an empty home it passed at commit 751fbf6 in 100 minutes, beside the release routes and the release set on a machine loaded 15 to 20 deep, so that figure says nothing of the twenty minutes CI aims at (run `ci-r18`). A second run at commit 97df440, on a quieter machine, had passed every stage before the planted faults after 41 minutes and was still in them when this work was committed, so it gave no result. Earlier commits passed in 17 to 20 minutes beside other runs.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their per-unit statistics in `build/synth/` |
| `make pnr SEED=n` | placed and routed images in `build/pnr/`, with the floorplan of `flow/floorplan.py` (`FLOORPLAN=tiles`, or `none` for none) and the DIB flops moved off the EBR rows before routing (`HOLD_MOVE=` to leave them), timing-driven unless `PNR_TIMING=--no-tmdriv`, with router1, which alone routed the head (`PNR_ROUTER=router2 PNR_ROUTE_OPTS=--tmg-ripup` for router2 and its timing-driven rip-up); nextpnr exits with an error while a clock misses its target and still writes the log, the report and the configuration (as `.config.tmp`), so the target prints the run's summary and runs the routed crossing and hold checks first and then fails; with `SHELL_LOCK=<placement>` every shell cell is placed from a reference run |
| `make pnr-locked` | the reference route (L2, seed `SEED`), then every other image and seed of `SEEDS` with the shell locked to it, then the shell cells, pads and pin settings of every pair compared by `flow/compare_shell.py`; fails if any pair differs or cannot be compared |
| `make regions` | each floorplan region's logic cells against its box's sites, per image, from the packed netlist |
| `make bit` | bitstreams in `build/bit/` |
| `make model` | the Murphi protocol models, checked with rumur |
| `make sim-full` | the full-length release scenarios of both images, outside CI |
| `make tb-icarus` | the smoke scenario of each image in Icarus, four-state, failing on any unknown control output |
| `make sim-netlist-l2`, `make sim-netlist-flow` | the empty-table scenario on the synthesized netlist of one image, with yosys's cell models, checked against the model, outside CI |
| `make sim-resets` | the reset and retrain scenarios of `tests/cases/resets.list`: each domain reset alone at the full rate, SRAM resets held for 2 µs, lane faults, CRC bursts, reply frames lost around a repair and the protocol models' cases, part of `make test` |
| `make sim-coverage` | line and toggle coverage of `rtl/` per image and file over the CI, empty-table and reset scenarios and the update engine's, register port's and clocking unit testbenches; fails below 90 % of lines or on an unreached line not listed in `tests/cases/coverage.waived`; outside `make test` (about 16 minutes) |
| `make release` | from a clean tree, the reference route (L2, seed `REF_SEED`) and each image's release seed (`RELEASE_SEED_l2`, `RELEASE_SEED_flow`) with the shell locked, their summary, crossing, hold and shell checks and bitstreams in `build/release/`, with `manifest.json` and `manifest.txt`; fails on a clock under target, a hold or crossing fault, a differing shell, a missing report or a dirty tree |
| `make io-budget` | the register port's and the link's routed pin figures of the reference and a locked flow route, for the specification's budgets; fails while a shell figure differs between the two |
| `make full` | every full-size result: models, place and route of both images on four seeds, the shell-locked set of `make pnr-locked`, full-length simulations |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Release 1.0

Release 1.0 is commit c2820ab's tree, built by `make release` (run `pnr-r17`). Its RTL, constraints and place-and-route scripts are those of commit beaaf0e, at which the routes were made, and later commits change the testbench, the documents and the release manifest's parser. The frozen shell reference is the L2 route of seed 1 at commit beaaf0e. Two clean clones built both release routes, both bitstreams and the manifest byte for byte the same. The release seeds are L2 seed 1, the reference itself, with core_clk at 93.55 MHz (24.7 % above 75) and rx_clk at 149.75 MHz (24.8 % above 120), and flow seed 4, placed around the locked shell, with core_clk at 81.19 MHz (8.3 %) and rx_clk at 145.50 MHz (21.2 %). The bitstreams' digests, every clock and the tool versions are in the hand-off document.

| Requirement | Shown by |
|---|---|
| a bit-exact Python model of hashing, bucket fill, rejected inserts and results, against which the testbench compares | `model/le_model.py`, `model/check.py` on every scenario; the CI, empty-table, reset and release sets |
| full-length runs of each image at its rate and within 2 µs, under uniform and Zipfian keys with concurrent updates | run `sim-full-r11`: L2 at 120.00 M/s and flow at 75.00 M/s, worst 1,760 and 1,741 ns |
| byte-identical shell placement and pins in both routed images | run `pnr-r17`: 22,589 shell cells, 165 pads, 258 pin tiles and 11 clock tiles equal in all 28 pairs of eight routes |
| every clock met, hold too, on the committed seed and on three others | run `pnr-r17`: four seeds of each image, the shell locked to the L2 reference |
| every clock crossing listed, synchronized and bounded in the routed delays | `flow/check_cdc.py` on every route of run `pnr-r17`, 0 faults |
| a timing budget for each external interface | the SRAM, register port and LVDS budgets of the specification (runs `shell-sram`, `pnr-r17`, `io-budget`) |
| 90 % of the RTL's lines covered | run `coverage`: 98.0 % (L2) and 98.1 % (flow) |
| the smoke test on the synthesized netlist, a four-state run, and the bitstream packed | runs `sim-netlist`, `icarus-flow`; `make release` packs both |

Met are every clock with margin, including rx_clk at 20 to 28 % above 120 MHz on every route, the shell lock, the rates, the coverage and the reviews of every unit. Open are two double faults on one request, which exceed 2 µs, the register port's routed pin figures, which differ between the images by up to 0.60 ns because routing is not locked, and the items below.

## Status

The figures below come from the routes of run `pnr-r17` (commit beaaf0e) and from the simulations on commit 751fbf6 or later, whose RTL is the same. CI (`.ci/run`) from a fresh clone with an empty home passed at commit 751fbf6 (run `ci-r18`). The commits after it change the testbench host's MISO figures, with which `make sim-ci` passes, the release manifest's parser, with which its self-test and `make release` pass, and documents.

Met:

- Both images meet every clock and hold on four seeds each, seven of the eight routes with the shell locked to the L2 seed 1 reference (run `pnr-r17`). core_clk reaches 84.92 to 93.55 MHz (L2) and 79.74 to 81.73 MHz (flow) against 75, rx_clk 144.30 to 153.99, tx_clk 151.49 to 156.67 and sram_clk 159.01 to 174.40 MHz against 120, and mgmt_clk 124.04 to 131.72 and the SPI clock 195.69 to 203.05 MHz against 50. The worst hold slack is 0.092 ns on every route, and the routed crossing check finds no fault on any route.
- rx_clk, which had 1.2 to 4.0 % margin in run `pnr-r16`, has 20.2 to 28.3 %: the receive framer sets a discarded frame's `nak` a cycle after its verdict, and each lane runs its block search and checks a cycle behind its data, with no scenario's latency changed (run `rx-margin`).
- The shell lock holds: all 22,589 shell cells, 165 pads, 258 pin tiles and 11 clock tiles are identical in all 28 pairs of the eight routes, with the comparison that now reads every pin and clock tile (runs `pnr-r17`, `review-lock`). Two clean clones built the same routes, bitstreams and manifest byte for byte.
- The release set (run `sim-full-r11`): L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s under uniform and Zipfian (0.99) keys with concurrent updates, worst latency 1,760 ns (L2) and 1,741 ns (flow); one hot key at each image's full rate; two hot keys in one bank at the per-bank limit of 72 M/s, worst 1,138 ns; the full L2 rate with 72 of 120 M/s in one bank, worst 1,474 ns; a million lookups of each image with CRC errors in each direction and a receive, a transmit and a core reset.
- Every domain reset alone in mid-traffic in both images, lane-lock loss, CRC bursts, SRAM resets held for 2 µs and overlapping, transmit resets at chosen notes, late acknowledgements, lost reply frames in pairs, with the device's `nak`, as the two newest frames and as a lost repair, and the protocol models' cases: 50 of the 52 scenarios of `tests/cases/resets.list` pass with exactly one reply per request, errors only for requests in flight, no stale result and the table and both SRAMs intact, and the other two are the listed double fault (`make sim-resets`, in `make test`, run `ci-r18`).
- A lost repair reaches 1,710 ns instead of 2,210 ns, because each repair frame is sent a second time straight after it, and the link model follows the copy and catches 18 seeded bugs (run `link-double-fault`).
- Four independent reviews read the bank queues and head stores (R24), the SRAM ports, the transmit fabric with the tag map and the note queue's crossing (R34), and the shell lock's scripts (R39 to R43), with a failing test before each fix (runs `review-queues`, `review-sram`, `review-tx`, `review-lock`).
- The testbench reaches 98.0 % (L2) and 98.1 % (flow) of the RTL's lines, and 21 functional covers, counted in both images, fail their scenario when they stay at zero (run `coverage`).
- The register port launches MISO on the rising SCLK edge, which gives the pin round trip a whole period, and the testbench host samples at the earliest point of the budget's window (run `io-budget`). It passes table command codes 6 to 15 to the core and copies all 16 core counter words, so that the later aging sweep needs no change to the shell (run `regs-sram-race`).
- `make release` builds both images from a clean tree, checks them and writes a manifest, and the four-state Icarus run passes for both images (runs `pnr-r17`, `icarus-flow`).
- The pin plan passes its check against the package database and the pin document's table (run `pins`).

## Known issues

- A request frame lost together with the reply frame of its requests reaches 2,143 ns in both images, above the 2 µs bound (`l2-request-reply-crc`, `flow-request-reply-crc`, listed in `tests/cases/resets.known`). A request rewind and a reply repair lie in series, and the specification derives that no rule within the frame format brings them under 2 µs (run `link-double-fault`).
- A lost repair reaches 1,710 ns in the scenarios, but its derived bound is about 2,045 ns, above 2 µs, because the copy costs a whole frame beside the 1,860 ns bound of one lost frame (run `link-double-fault`). The copy raised the two newest lost frames from 1,760 to 1,860 ns and three adjacent lost frames, beyond the fault budget of two per direction, from 2,044 to 2,210 ns.
- The register port's pin paths are routed afresh in each image, so its routed figures differ between the two release routes by up to 0.60 ns and `make io-budget` fails (runs `pnr-r17`, `io-budget`). The budget takes the worse route, and MISO's setup at the host keeps 0.74 ns with an SPI clock insertion of at most 1.5 ns, a figure that no source gives. The router also permutes shell LUT inputs, so 4,473 to 4,729 of 12,860 shell LUTs have other INIT bits between routes with the same function, and the 25 MHz reference enters either PLL reference input (run `review-lock`). The shell lock covers placement, parameters, pins and clocking, not routing.
- The link's budget rests on an assumed 25 ps delay step and the vendor's 0.16 ns transmit skew, and nextpnr gives only fixed figures for the link's pin paths, so no routed lane skew is a measurement (run `io-budget`).
- core_clk keeps 6.3 to 9.0 % margin on the locked flow routes (79.74 to 81.73 MHz) and 13.2 to 24.7 % in L2 (run `pnr-r17`), short of the third above target that a unit is held to out of context.
- router2 did not converge on the earlier floorplan (run `pnr-r9`), and it has not been tried on the disjoint bank boxes, so the images route with router1.
- Hold is met on every route with the pre-route moves of the DIB flops, now with their LUTs, and of the LUT RAM write flops, but the DIB hold figure (0.228 ns) is substituted and the 0.3 ns skew margin assumed, because no published figure was found (run `hold-figures`). The tag map's LUT RAM read after a write of the same word uses the write-clock-to-read-data arc, which nextpnr does not time and the hold check takes at its minimum (run `review-tx`).
- The unlocked flow route of seed 1 stalls in the static placer's strict legalisation (runs `pnr-r15`, `pnr-r16`), and a floorplan that split the link's region in two stalled the same way (run `rx-margin`). Their cause was not found. The flow image is always placed with the shell locked, and those routes place normally.
- The link model reaches repair runs of at most two frames at a window of three, lacks the host's idle-frame gap rule, and its `link_copies` configuration leaves out faults on idle frames, which did not finish within 300 s (runs `model-link-rework`, `link-double-fault`). Liveness is not checked by the protocol models.
- A request in flight across a retrain waits 25 to 50 µs, as the specification states, because every retrain recalibrates each lane's input delay (run `link-naks`).
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) reach 2,016 ns (run `sim-full-r11`, l2-hot2-beyond), so the specification's per-bank limit is 72 M/s, at which the worst latency is 1,138 ns. At saturation the hot bank's queue held at most 11 of 16 entries, so the wait that the outstanding limit sets lies outside the bank queues, and where was not found (run `review-queues`).
- While one SRAM is in reset, lookups are carried at 75 M/s whatever the keys, because the merge takes one return per SRAM per core cycle, and each SRAM port's return FIFO has no spare entry, which only the port's unit testbench checks (run `review-sram`).
- The transmit fabric reached 155.6 to 156.3 MHz out of context before the repair's copy, against the 160 MHz a unit is held to, and was not run out of context again (runs `link-repair`, `link-double-fault`). In the full images tx_clk reaches 151.49 to 156.67 MHz against 120 (run `pnr-r17`).
- The netlist runs are two-state and without cell delays, on the synthesized and not the routed netlist, with a table of at most 24 entries, and stay outside `make test` because a build takes 11 to 50 minutes. Both pass on the release RTL (run `sim-netlist`).
- The dispatch unit testbench's 24 planted faults run by hand (`run.sh mutants`, about 13 minutes), outside `make test`, because CI already takes about 20 minutes on an idle machine. The tag map testbench's planted faults are judged on one seed.
- The SRAM turnaround and write-race covers are reached only a few times per run, so a timing change can bring them to zero. Verilator does not count function branches that end in a return, and the toggle figures were not examined.
- The async FIFO's unit testbench has no synchronizer skew, and its reset exchange needs both clocks running, while tx_clk stops during a transmit reset; no way to reach that through the register port was found (run `review-tx`).
- The route's booking check reads the route's internal counts, so it shows the lost margin of a shortened window rather than an overflow. Booking an SRAM that owes a write, and the merge ignoring a write's generation, are caught by no test (run `sram-reset`).
- The top-level reset scenarios find the end of each reset through internal names, and an access is placed in the first cycle after the release only for the register port and the link domains. The SRAM ports' first access is logged 21 to 36 sram_clk cycles after the release, and the core's first request follows the retrain that a core reset starts (run `review-sram`).
- No top-level scenario reaches R34's case, a retrain starting as an acknowledgement is taken, and only the transmit framer testbench does (run `review-tx`). The reset testbench opens one reply-burst window for a listed burst and for a host retrain on a burst and keeps one count for both, so an unlisted burst after a listed one that caused no retrain would get no window of its own and its requests would be judged against 2 µs, which fails safe.
- The bank boxes of EBR row 22 share rows 10 to 16 of columns 60 to 103 with SRAM A's regions, and bank cells that the hold pass moves may leave their box (run `review-floorplan-hold`). `make regions` does not see that a slice's flip-flops share clock, clock enable and reset, and the routed crossing check reports the reset synchronizers' rows without judging them.
- The route, the merge, the bank's match logic and the update engine beyond its tokens, the clock block and the routed timing of the SRAM pins have had no review of their own since the plan's review.
- The per-entry hit bit and aging sweep, which follow the first release, are not built. The bank boxes' fill on the release reference leaves bank 12, the fullest, near 94 % with a tenth more bank logic by the region count's measure (run `pnr-r17`).
