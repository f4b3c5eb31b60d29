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

It runs the model's unit tests, parses every document, checks the pin plan against the package database, runs the self-tests of the routed crossing check, of the routed hold check, of the place-and-route summary and of the shell comparison, checks the bank's hand-placed block RAM pins against yosys's own mapping, runs the async FIFO's testbench in Verilator and Icarus and the tag map's and the dispatch's unit testbenches in Verilator, lints both images, runs the CI scenarios, the empty-table scenarios and the reset and retrain scenarios of both images through the top-level testbench against the model together with the testbench's own planted faults, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone it took 10 minutes at commit 4ec6632, on a machine that ran nothing else, and 15 to 16 minutes on earlier trees beside other runs.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their per-unit statistics in `build/synth/` |
| `make pnr SEED=n` | placed and routed images in `build/pnr/`, with the floorplan of `flow/floorplan.py` (`FLOORPLAN=none` for none), timing-driven unless `PNR_TIMING=--no-tmdriv`, with router1, which alone routed the head (`PNR_ROUTER=router2 PNR_ROUTE_OPTS=--tmg-ripup` for router2 and its timing-driven rip-up); nextpnr exits with an error while a clock misses its target and still writes the log, the report and the configuration (as `.config.tmp`), so the target prints the run's summary and runs the routed crossing and hold checks first and then fails; with `SHELL_LOCK=<placement>` every shell cell is placed from a reference run |
| `make pnr-locked` | the reference route (L2, seed `SEED`), then every other image and seed of `SEEDS` with the shell locked to it, then the shell cells, pads and pin settings of every pair compared by `flow/compare_shell.py`; fails if any pair differs or cannot be compared |
| `make bit` | bitstreams in `build/bit/` |
| `make model` | the Murphi protocol models, checked with rumur |
| `make sim-full` | the full-length release scenarios of both images, outside CI |
| `make tb-icarus` | the smoke scenario in Icarus, four-state, failing on any unknown control output |
| `make sim-netlist-l2`, `make sim-netlist-flow` | the empty-table scenario on the synthesized netlist of one image, with yosys's cell models, checked against the model, outside CI |
| `make sim-resets` | the reset and retrain scenarios of `tests/cases/resets.list`: each domain reset alone at the full rate, SRAM resets held for 2 µs, lane faults, CRC bursts, reply frames lost around a repair and the protocol models' cases, part of `make test` |
| `make sim-coverage` | line coverage of the RTL over the CI scenarios |
| `make full` | every full-size result: models, place and route of both images on four seeds, the shell-locked set of `make pnr-locked`, full-length simulations |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Status

This tree adds, after the figures below: the reply repair and its rework after a review (run `link-repair`), the R20 to R23 fixes with their unit testbenches in `make test` (`route-unit`, `link-exchange`), transmit resets at chosen notes in `make sim-resets`, the four-state Icarus run and six dispatch seeds in `make test`, and the record of place-and-route rounds r10 to r12 (run `pnr-r10`), whose last round did not place. `make sim-ci` and `make sim-resets` passed on commit c4ed098, every scenario including flow-crc-burst-reply (run `sim-resets`); CI from a fresh clone was not run on this tree.

The figures below come from the runs recorded in `runs/`, each of which names its tree. The head of this branch holds the whole function: the grant block, the SRAM reset handling, the link retrain with epochs, the outstanding-tag map in distributed RAM, the receive framer's nak rule for duplicates and the shell lock. The routed images (run `pnr-r9`) and the release set (run `sim-full-r7`) are of the RTL of commit 8d60323; the later commits change documents and the hold check. CI (`.ci/run`, which runs `make test` with the reset scenarios, the two unit testbenches and six planted faults) passed from a fresh clone with an empty home at commit b03d9a8 in 10 minutes; the commits after it change documents and the place-and-route rule (a hook taken out, router1 made the default), which `make test` does not run.

Met:

- Both images route at full size with router1 (run `pnr-r9`). Every shell clock meets its target on all five routes: rx_clk 128.9 to 141.3, tx_clk 120.9 to 155.1, sram_clk 145.4 to 156.2 and capture_clk 188.2 to 301.0 MHz against 120, mgmt_clk 104 to 130 and the SPI clock 201 to 204 MHz against 50. The routed crossing check finds no fault on any of them.
- The shell lock works on the head: flow seeds 1 and 2 and L2 seed 3 were placed around the shell of the L2 seed 1 reference, and all 22,035 shell cells, 165 pads and 192 pin tiles are identical in every pair of the four routes (run `pnr-r9`).
- The release set on commit 8d60323 (run `sim-full-r7`): L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s under uniform and Zipfian (0.99) keys with concurrent updates, worst latency 1,760 ns (L2) and 1,741 ns (flow); one hot key at each image's full rate, worst 1,133 ns; two hot keys in one bank at the per-bank limit of 72 M/s, worst 1,137 ns; a million flow lookups with 40 CRC errors in each direction and a receive, a transmit and a core reset, every lookup answered once. The million-lookup L2 run answers every lookup once but misses the latency bound (known issues).
- Every domain reset alone in mid-traffic in both images (receive, transmit, core, SRAM A, SRAM B, register port), lane-lock loss on one lane and on all lanes, CRC bursts in each direction, SRAM resets held for 2 us, the protocol models' cases and a host that acknowledges late: 30 of 31 scenarios pass with exactly one reply per request, errors only for requests in flight, no stale result and the table and both SRAMs intact (run `sim-resets`). `make test` runs them, and the one failure as a listed known failure.
- The outstanding-tag map is held in distributed RAM, one map per write port, which took the L2 image from 61,008 to 57,725 logic cells (69 %) and the flow image from 66,314 to 62,988 (75 %) (runs `pnr-r8`, `pnr-r9`). Its specification-based unit testbench passes on eight seeds and catches 18 planted faults (run `tagmap-unit`), and it runs in `make test` with the dispatch unit testbench.
- The receive framer sets no nak for a duplicate request frame. The link model with a four-frame modulus and a two-tag configuration accepts the rule and catches three seeded bugs, and after a core reset's retrain the host saw 41 naks instead of 2,578 (run `link-naks`).
- The route's booking check catches the reservation window shortened by one cycle, and `make mutants` catches all six rows (runs `sim-resets`, `mutants`).
- The hold check (`flow/check_hold.py`) runs on every route, prints the figures it substitutes and assumes, and its self-test catches 14 planted faults (runs `hold`, `hold-figures`).
- The grant loop lies within one grant block, which meets 109.7 to 115.9 MHz out of context (run `ooc-dispatch`), and the dispatch's unit testbench compares every head store with its entry store each cycle (run `dispatch-unit`).
- The pin plan passes its check against the package database (run `pins`), and the four-state smoke run in Icarus passes (`make tb-icarus`).

## Known issues

- core_clk does not meet 75 MHz in either image. Routed figures are 69.00 and 65.34 MHz (L2, shell reference and locked) and 68.55 and 63.73 MHz (flow, locked), and 74.13 MHz on a flow route without the lock (run `pnr-r9`). In every route the worst path runs from a hash lane to the dispatch's input stage, whose arrival and load logic the placer put along the top edge of the die. A box for the stage was tried and its route did not converge, so it is not in the floorplan. Before the link's retrain work, router2's rip-up had reached 74.50 to 74.88 MHz (run `pnr-r7`).
- router2 does not converge on the head: with or without its timing-driven rip-up its overused wires fall to about 6,400 (L2) or 20,000 (flow) and then rise, with the congestion in columns 72 to 95 where the grant block, its picker and two columns of banks meet (run `pnr-r9`). The images therefore route with router1, the Makefile's default, which took 17 to 78 minutes. Moving the grant box or the fourth bank column to relieve those columns left the static placer's strict legalisation unfinished on nine runs, and it also stalls now and then on the committed floorplan (about one run in five).
- Hold fails by 0.073 ns on every route (on 49 and 51 paths of the two routes counted), all into the DIB inputs of 36-bit block RAMs from a flop in the row beside the EBR row, and by 0.006 ns on four paths of one flow route from a register store write-address flop into its LUT RAM (runs `pnr-r9`, `hold-figures`). The DIB figure (0.228 ns) is substituted and the 0.3 ns skew margin assumed, because no published figure was found. A placement rule that keeps the DIB flops three rows off the EBR rows, with a pre-route move of any left beside them, cleared these paths on a study design (`flow/hold_floorplan.py`). On L2 seed 1 the pre-route move alone changed no placement and the route failed as before (run `pnr-r9`), so it is not in the `make pnr` rule, and the placement rule has not been tried on a full image.
- l2-long-retrains misses the 2 us bound: two reply CRC errors eight frames apart each cost a go-back-N rewind of about four reply frames, and 64 replies reach 2,241 ns (runs `link-naks`, `sim-full-r7`). The same scenario failed the same way before the nak rule. The reply repair that replaced the rewind brings two adjacent lost reply frames to 1,710 ns (run `link-repair`), but l2-long-retrains and the release set have not been run on it.
- core_clk on the RTL after commit 10b6d8c is not known: every route of run `pnr-r12` (static placer, six runs, and the heap placer, two) stopped before routing, the static placer in strict legalisation with about 20 % of logic overlapping, the heap placer naming a bank 5 cell it could not place. The last routed figures are L2 84.63 and 79.45 MHz (seeds 1 and 2, unlocked, every clock met) and flow 71.97 and 70.06 MHz (locked, on the RTL before the reset copies), from runs whose logs were lost with the machine (run `pnr-r10`). The shell lock and both images closing around it are therefore open.
- The reply repair (resending only the frames a nak names) was reviewed once and reworked after it, and the rework has had no independent review. The Murphi link model follows the first version, which resent the oldest frame alone (run `model-link-repair`), not the rework.
- Two double faults on one request miss the 2 us bound at 120 M/s L2: a lost repair reaches 2,210 ns, because the frame is sent again only once the 533 ns repair hold has passed, and a request frame lost together with the reply frame of its requests reaches 2,143 ns, a request rewind and a reply repair in series (run `link-repair`). Each recovery takes a round trip of about 500 ns, so neither case fits beside the 1.1 us a reply takes without a fault. flow-crc-burst-reply, whose burst leaves four bad reply frames after its retrain, one of them a repair, fails for the same reason with 3 replies at 2,043 ns and is listed in `tests/cases/resets.known`. Three adjacent lost reply frames, beyond the two per direction of the scenarios, reach 2,044 to 2,127 ns.
- A request in flight across a retrain waits 25 to 50 us, as the specification now states, because every retrain recalibrates each lane's input delay (run `link-naks`).
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) reach 2,010 ns, above the 2 us bound (run `sim-full-r7`). The specification's per-bank limit is therefore 72 M/s, at which the worst latency is 1,137 ns.
- The transmit fabric reaches 154.3 to 156.0 MHz out of context, against the 160 MHz a unit is held to (run `pnr-r9`). In the full images tx_clk met 120 MHz on every route, with 120.85 MHz the lowest.
- The four-state Icarus run in `make test` runs the L2 smoke scenario only.
- The netlist runs are two-state and without cell delays, on the synthesized and not the routed netlist, with a table of at most 24 entries, and they stay outside `make test` because a build takes 11 minutes or more (run `sim-netlist`). They take no reset plan.
- The dispatch unit testbench's 23 planted faults run by hand (`run.sh mutants`), outside `make test`. The tag map testbench's planted faults are judged on one seed.
- Liveness is not checked by the protocol models. The link model's two-tag configuration has no retrain, so the duplicate after a retrain is checked only in the link unit testbench. The bank model's held SRAM reset fits only at one key and two results.
- The async FIFO's unit testbench has no synchronizer skew, so it neither showed the reset race found by the routed crossing review nor shows its fix.
- The route's booking check reads the route's internal counts, so it shows the lost margin of a shortened window rather than an overflow. Booking an SRAM that owes a write, and the merge ignoring a write's generation, are caught by no test (run `sram-reset`).
- The top-level reset scenarios find the end of each reset through internal names, and the first access after a reset is timed only for the register port and the link domains.
- The specification's resource rows for the unpack stage and the register port are from syntheses before their last changes.
- The changes listed at the end of the design review after the dispatch's head blocks (the grant block and its `single` cap, the route's answer queues, the token request register, the tag map, the transmit framer's stages and held notes, the nak rule and the shell lock's netlist rules) have not had a review of their own.
- The per-entry hit bit and aging sweep, which follow the first release, are not built.
