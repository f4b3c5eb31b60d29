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

It runs the model's unit tests, parses every document, checks the pin plan against the package database, runs the self-tests of the routed crossing check, of the routed hold check, of the place-and-route summary, of the shell comparison and of the floorplan's region count, checks the bank's hand-placed block RAM pins against yosys's own mapping, runs the async FIFO's testbench in Verilator and Icarus and the tag map's and the dispatch's unit testbenches in Verilator, lints both images, runs the CI scenarios, the empty-table scenarios and the reset and retrain scenarios of both images through the top-level testbench against the model together with the testbench's own planted faults, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone with an empty home it passed in 20 and 17 minutes at commits a0f8675 and 3a97476, with six jobs beside simulation and place-and-route runs, and in 10 minutes at commit 4ec6632 on a machine that ran nothing else.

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
| `make tb-icarus` | the smoke scenario in Icarus, four-state, failing on any unknown control output |
| `make sim-netlist-l2`, `make sim-netlist-flow` | the empty-table scenario on the synthesized netlist of one image, with yosys's cell models, checked against the model, outside CI |
| `make sim-resets` | the reset and retrain scenarios of `tests/cases/resets.list`: each domain reset alone at the full rate, SRAM resets held for 2 µs, lane faults, CRC bursts, reply frames lost around a repair and the protocol models' cases, part of `make test` |
| `make sim-coverage` | line coverage of the RTL over the CI scenarios |
| `make full` | every full-size result: models, place and route of both images on four seeds, the shell-locked set of `make pnr-locked`, full-length simulations |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Status

Both images meet every clock and hold on four seeds each around one locked shell (run `pnr-r16`), on the RTL of commit d6e2fa6, which no later commit changes. The later commits change the place-and-route scripts' hold pass, which `pnr-r16` used, the testbench host's link rules, the replay check and the documents. The release set passes on the same RTL with the changed host and check (run `sim-full-r10`, on commit a0f8675). CI (`.ci/run`) from a fresh clone with an empty home passed at commit a0f8675 in 20 minutes (1,212 s), beside simulation and place-and-route runs, and again at commit 3a97476 in 17 minutes (1,022 s), whose changes after a0f8675 are the region count's write-port check and comments of the place-and-route scripts. The commits after 3a97476 change documents and comments of two place-and-route scripts only.

Met:

- Both images meet every clock and hold on four seeds each, seven of the eight routes with the shell locked to the L2 seed 1 reference (run `pnr-r16`, RTL of commit d6e2fa6, which no later commit changes). core_clk reaches 76.42 to 85.16 MHz (L2) and 81.08 to 84.74 MHz (flow) against 75, tx_clk 145.16 to 151.70, rx_clk 121.40 to 124.81 and sram_clk 150.13 to 166.22 MHz against 120, and mgmt_clk 118.19 to 123.46 and the SPI clock 197.51 to 201.21 MHz against 50. The worst hold slack is 0.092 ns in every clock, and the routed crossing check finds no fault on any route.
- The shell lock holds: all 22,247 shell cells, 165 pads and 192 pin tiles are identical in all 28 pairs of the eight routes (run `pnr-r16`).
- The release set on the RTL of the routed images (run `sim-full-r10`): L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s under uniform and Zipfian (0.99) keys with concurrent updates, worst latency 1,760 ns (L2) and 1,741 ns (flow); one hot key at each image's full rate, worst 1,133 ns; two hot keys in one bank at the per-bank limit of 72 M/s, worst 1,137 ns; a million lookups of each image with 40 CRC errors in each direction and a receive, a transmit and a core reset, every lookup answered once and every reply outside the reset windows within 2 us.
- Every domain reset alone in mid-traffic in both images (receive, transmit, core, SRAM A, SRAM B, register port), lane-lock loss on one lane and on all lanes, CRC bursts in each direction, SRAM resets held for 2 us, transmit resets at chosen notes, the protocol models' cases, a host that acknowledges late, two adjacent lost reply frames, the two newest reply frames lost, or a lost reply frame with a lost request frame in each image: all 43 scenarios of `tests/cases/resets.list` pass with exactly one reply per request, errors only for requests in flight, no stale result and the table and both SRAMs intact (runs `link-host-rules`, `link-burst`). `make test` runs them all.
- The reworked reply repair had an independent review, whose seven findings are fixed in the testbench host, the checker and the documents (runs `review-repair-rework`, `link-host-rules`), and the link model follows it at a window of three with two reply faults, finding no fault in the design and catching 16 seeded bugs (run `model-link-rework`).
- The outstanding-tag map is held in distributed RAM, one map per write port, which took the L2 image from 61,008 to 57,725 logic cells (69 %) and the flow image from 66,314 to 62,988 (75 %) (runs `pnr-r8`, `pnr-r9`). Its specification-based unit testbench passes on eight seeds and catches 18 planted faults (run `tagmap-unit`), and it runs in `make test` with the dispatch unit testbench.
- The receive framer sets no nak for a duplicate request frame. The link model with a four-frame modulus and a two-tag configuration accepts the rule and catches three seeded bugs, and after a core reset's retrain the host saw 41 naks instead of 2,578 (run `link-naks`).
- The route's booking check catches the reservation window shortened by one cycle, and `make mutants` catches all six rows (runs `sim-resets`, `mutants`).
- The hold check (`flow/check_hold.py`) runs on every route, prints the figures it substitutes and assumes, and its self-test catches 14 planted faults (runs `hold`, `hold-figures`).
- The grant loop lies within one grant block, which meets 109.7 to 115.9 MHz out of context (run `ooc-dispatch`), and the dispatch's unit testbench compares every head store with its entry store each cycle (run `dispatch-unit`).
- The pin plan passes its check against the package database (run `pins`), and the four-state smoke run in Icarus passes (`make tb-icarus`).

## Known issues

- core_clk has little margin on the locked routes: L2 seeds 2 to 4 reach 76.42 to 81.43 MHz and flow seeds 1 to 4 reach 81.08 to 84.74 MHz, against 85.16 MHz on the L2 reference, which places the shell (run `pnr-r16`). No route reaches the third above target that a unit is held to out of context.
- rx_clk keeps 1.2 % margin on the L2 reference (121.40 MHz) and 3.4 to 4.0 % on the locked routes, against 12 to 18 % before the reply repair's rework (runs `pnr-r14`, `pnr-r16`). The worst path runs through the receive framer's drain, discard and nak logic with 5.9 ns of routing, and every route inherits the reference's placement of it through the shell lock. Out of context the receive fabric reaches 165.13 to 167.48 MHz (run `ooc-rx-r16`), so the loss lies in the placement within the link's tall region, which was not changed.
- router2 did not converge on the earlier floorplan (run `pnr-r9`), and it has not been tried on the disjoint bank boxes, so the images route with router1. `FLOORPLAN=split`, the earlier floorplan, is kept as an option but no longer places (runs `pnr-r12`, `pnr-r13`).
- Hold is met on every route of run `pnr-r16` with the pre-route moves of the DIB flops and of the LUT RAM write flops, but the DIB hold figure (0.228 ns) is substituted and the 0.3 ns skew margin assumed, because no published figure was found (run `hold-figures`). The move leaves 11 flops of the receive framer's queue entry beside an EBR row, because a LUT feeds each through DI; their paths passed the check.
- The unlocked flow route of seed 1 stalls in the static placer's strict legalisation, the only route that stalled in 25 static runs on the disjoint bank boxes. It stalled in the same state in both of its runs (`pnr-r15`, `pnr-r16`) and was stopped after 35 and 37 minutes. The cause was not found. The flow image is always placed with the shell locked to the L2 reference, and those routes place normally.
- The link model reaches repair runs of at most two frames, no second gap behind the first and no repair run across a retrain at a window of three, and it lacks the host's idle-frame gap rule, whose case it did not find (run `model-link-rework`). The rework's RTL was reviewed once, and the transmit fabric, the tag map and the note queue's crossing were left out of that review (run `review-repair-rework`).
- Two double faults on one request miss the 2 us bound at 120 M/s L2: a lost repair reaches 2,210 ns in the scenarios and 2,582 ns at 100 ppm, with a derived bound of about 2.83 us, because the frame is sent again only once the 533 ns repair hold has passed, and a request frame lost together with the reply frame of its requests reaches 2,143 ns, a request rewind and a reply repair in series (runs `link-repair`, `review-repair-rework`). Each recovery takes a round trip of about 500 ns, so neither case fits beside the 1.1 us a reply takes without a fault, and a host that reported the lost repair would still leave it at about 2,040 ns (run `link-burst`). Three adjacent lost reply frames, beyond the two per direction of the scenarios, reach 2,044 to 2,127 ns. One lost reply frame is bounded by about 1,860 ns by the same arithmetic, 140 ns inside the bound.
- A request in flight across a retrain waits 25 to 50 us, as the specification now states, because every retrain recalibrates each lane's input delay (run `link-naks`).
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) reach 2,016 ns, above the 2 us bound (run `sim-full-r10`, l2-hot2-beyond). The specification's per-bank limit is therefore 72 M/s, at which the worst latency is 1,137 ns.
- The transmit fabric misses the 160 MHz a unit is held to out of context, at 155.6 to 156.3 MHz on three seeds with the repair's rework (run `link-repair`). In the full images tx_clk reaches 145.16 to 151.70 MHz against 120 (run `pnr-r16`).
- The four-state Icarus run in `make test` runs the L2 smoke scenario only.
- The netlist runs are two-state and without cell delays, on the synthesized and not the routed netlist, with a table of at most 24 entries, and they stay outside `make test` because a build takes 11 minutes or more (run `sim-netlist`). They take no reset plan.
- The dispatch unit testbench's 23 planted faults run by hand (`run.sh mutants`), outside `make test`. The tag map testbench's planted faults are judged on one seed.
- Liveness is not checked by the protocol models. The link model's configuration with a fault and unbounded traffic (`link_naks`) has no retrain, so a duplicate after a retrain followed by a loss is checked only in the link unit testbench. The bank model's held SRAM reset fits only at one key and two results.
- The async FIFO's unit testbench has no synchronizer skew, so it neither showed the reset race found by the routed crossing review nor shows its fix.
- The route's booking check reads the route's internal counts, so it shows the lost margin of a shortened window rather than an overflow. Booking an SRAM that owes a write, and the merge ignoring a write's generation, are caught by no test (run `sram-reset`).
- The top-level reset scenarios find the end of each reset through internal names, and an access is placed in the first cycle after the release only for the register port and the link domains. The SRAM ports' first access after their reset is logged, 22 to 36 sram_clk cycles after the release in the reset scenarios (run `link-burst`), and the core's first request follows the retrain that a core reset starts.
- The specification's resource rows for the unpack stage and the register port are from syntheses before their last changes.
- The fourth review (rows R20 to R23 of the design review) read the changes after the dispatch's head blocks, but not the bank queues and head stores beyond an equivalence check, the receive framer outside its sequence, drain and nak rules, the shell lock's placement and comparison scripts, the SRAM ports or the floorplan. The bank boxes, the core reset's device-flop copies and the pre-route hold passes were reviewed once (run `review-floorplan-hold`).
- The bank boxes of EBR row 22 share rows 10 to 16 of columns 60 to 103 with SRAM A's regions, and 38 to 63 bank cells per route lie outside their own box, most of them DIB flops that the pre-route hold pass moves to the nearest free site whatever its region (run `review-floorplan-hold`). Every route of run `pnr-r16` met its targets with them, and neither was changed, because a change would move the locked shell's reference.
- `make regions` pools the sites of a group of tiles and does not see that a slice's flip-flops share clock, clock enable and reset, so a region it passes can still fail to legalise. The routed crossing check reports the reset synchronizers' rows without judging them, so a reset endpoint missing from the routed timing would not fail it. In every route of run `pnr-r16` all eight core reset flops were timed.
- The per-entry hit bit and aging sweep, which follow the first release, are not built.
