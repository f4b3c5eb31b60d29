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
- `doc/protocol_models.rst`: the Murphi models of the link, the bank pipeline and the async FIFO's reset handshake, and what they leave out.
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

It runs the model's unit tests, parses every document, checks the pin plan against the package database and the pin document's table against the constraints, runs the self-tests of the coverage script, the routed crossing check, the routed hold check, the place-and-route summary, the shell comparison, the release manifest, the full-size verdict, the floorplan's region count and the I/O budget script, checks the bank's hand-placed block RAM pins against yosys's own mapping, runs the async FIFO's testbench in Verilator and Icarus, with stopped clocks against resets of either side and its self-test against a behavioural stand-in, and the tag map's, the dispatch's, the route's, the SRAM port's and the transmit framer's unit testbenches, lints both images, runs the CI scenarios, the empty-table scenarios and the reset and retrain scenarios of both images through the top-level testbench against the model, with every scenario's named covers, the lock status check during link resets and the testbench's own planted faults, runs the smoke scenario of each image four-state in Icarus, synthesizes both images and packs them for the device, and finally plants the faults of `tests/cases/mutants.csv` in copies of the design and constraints, each of which must be caught. From a fresh clone with an empty home it passed at commit 90a04dc in 73 minutes, beside `make full` on the same machine, so that figure says nothing of the twenty minutes CI aims at (run `ci-r21`). Earlier commits passed in 17 to 20 minutes beside other runs, and no run of this tree on an idle machine was made.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their per-unit statistics in `build/synth/` |
| `make pnr SEED=n` | placed and routed images in `build/pnr/`, nextpnr stopped after `PNR_TIMEOUT` (90 minutes), with the floorplan of `flow/floorplan.py` (`FLOORPLAN=tiles`, or `none` for none) and the DIB flops moved off the EBR rows before routing (`HOLD_MOVE=` to leave them), timing-driven unless `PNR_TIMING=--no-tmdriv`, with router1, which alone routed the head (`PNR_ROUTER=router2 PNR_ROUTE_OPTS=--tmg-ripup` for router2 and its timing-driven rip-up); nextpnr exits with an error while a clock misses its target and still writes the log, the report and the configuration (as `.config.tmp`), so the target prints the run's summary and runs the routed crossing and hold checks first, keeps their reports beside the route (`.cdc.txt`, `.hold.txt`) and then fails; a route in `build/locked/` places every shell cell from the reference route's placement, taken only once the reference has passed |
| `make pnr-locked` | a study target: the reference route (L2, seed `REF_SEED`, 3), then every other image and seed of `SEEDS` with the shell locked to it, then the shell cells, pads and pin settings of every pair compared by `flow/compare_shell.py`; fails if any pair differs or cannot be compared |
| `make regions` | each floorplan region's logic cells against its box's sites, per image, from the packed netlist |
| `make bit` | bitstreams in `build/bit/` |
| `make model` | the Murphi protocol models, checked with rumur |
| `make sim-full` | the full-length release scenarios of both images, outside CI |
| `make tb-icarus` | the smoke scenario of each image in Icarus, four-state, failing on any unknown control output |
| `make sim-netlist-l2`, `make sim-netlist-flow` | the empty-table scenario on the synthesized netlist of one image, with yosys's cell models, checked against the model, outside CI |
| `make sim-resets` | the reset and retrain scenarios of `tests/cases/resets.list`: each domain reset alone at the full rate, SRAM resets held for 2 µs, lane faults, CRC bursts, reply frames lost around a repair, the protocol models' cases, a core reset with the request clock stopped, rst_n and CONTROL 0x06 after traffic, the lock status through link resets, and core, transmit and receive resets in full-rate traffic with two reply frames lost after the return or the host's backlog sent at the link's peak, part of `make test`; a scenario may also bound the request frames refused for room and the wait of a request in flight across a retrain; a scenario listed in `tests/cases/resets.bounds` is held to its derived latency bound instead of 2 µs, must pass every other check, and fails once it meets 2 µs, so that its entry is removed |
| `make sim-coverage` | line and toggle coverage of `rtl/` per image and file over the CI, empty-table and reset scenarios and the update engine's, register port's and clocking unit testbenches; fails below 90 % of lines or on an unreached line not listed in `tests/cases/coverage.waived`; outside `make test` (about 16 minutes) |
| `make release` | from a clean tree, the reference route (L2, seed `REF_SEED`, 3) and each image's release seed (`RELEASE_SEED_l2`, `RELEASE_SEED_flow`) with the shell locked, their summary, crossing, hold and shell checks and bitstreams in `build/release/`, with `manifest.json` and `manifest.txt`; fails on a clock under target, a hold or crossing fault, a differing shell, a missing report or a dirty tree |
| `make io-budget` | the register port's and the link's routed pin figures of the reference and a locked flow route, for the specification's budgets; fails while a shell figure differs between the two |
| `make full` | every full-size result, outside CI: the L2 reference route and then the seven routes locked to its shell side by side (`FULL_JOBS`, 8), with `make model` and `make sim-full` beside them (`FULL_SIM_JOBS`, 3); fails unless the models and simulations pass, the reference, each image's release seed and at least one other seed per image meet every clock, hold and crossing check, and the shells of every pair of passing routes are equal; a route still running after `PNR_TIMEOUT` counts as stalled; `flow/full_verdict.py` writes the table of all eight routes to `build/full/verdict.txt` |
| `make full-selftest` | the full-size verdict on planted routes (a missed clock, a hold miss, a stalled route, a missing report, a shell difference and 17 more), part of `make test` |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Release 1.3

Release 1.3 is commit c8b1bcb's tree, built by `make release` in a clean clone after `make full` had passed there (run `full-r6`). Its RTL is that of commit e867f0d, whose transmit framer lets an owed error reply in ahead of the reply queue after nine of the queue's replies (R51). Later commits change the documents, the run records and, in commit e8c3278, the transmit framer testbench's code that builds reply queue entries, which `make link-exchange` run by hand shows unchanged in its figures. The shell reference is the L2 route of seed 3, because seed 1's static legaliser did not finish on this netlist (run `full-r6`). The release seeds are L2 seed 3, the reference itself, with core_clk at 88.43 MHz (17.9 % above 75) and rx_clk at 161.39 MHz (34.5 % above 120), and flow seed 3, placed around the locked shell, with core_clk at 87.73 MHz (17.0 %) and rx_clk at 159.49 MHz (32.9 %). Flow seed 4, which release 1.2 took, misses the register port's CS# recovery by 6 ps around this shell. The bitstreams' digests, every clock and the tool versions are in the hand-off document. No ECO or other post-route script exists for this layout or the one before. Release 1.2 (commit db6e1db, run `full-r5`) had the fault R51 and is replaced.

| Requirement | Shown by |
|---|---|
| a bit-exact Python model of hashing, bucket fill, rejected inserts and results, against which the testbench compares | `model/le_model.py`, `model/check.py` on every scenario; the CI, empty-table, reset and release sets |
| full-length runs of each image at its rate and within 2 µs, under uniform and Zipfian keys with concurrent updates | run `full-r6`: L2 at 120.00 M/s and flow at 75.00 M/s, worst 1,828 and 1,761 ns |
| byte-identical shell placement and pins in both routed images | run `full-r6`: 22,458 shell cells, 165 pads, 258 pin tiles and 11 clock tiles equal in all 28 pairs of eight routes |
| every clock met, hold too, on the committed seed and on three others, all four reported | run `full-r6`: four seeds of each image, the shell locked to the L2 reference, every route passing and `make full`'s verdict table |
| every clock crossing listed, synchronized and bounded in the routed delays | `flow/check_cdc.py` on every route of run `full-r6`, 0 faults |
| a timing budget for each external interface | the SRAM, register port and LVDS budgets of the specification (runs `shell-sram`, `io-budget`, `full-r6`) |
| 90 % of the RTL's lines covered | run `coverage-r4`: 98.1 % of lines in each image on this RTL |
| the smoke test on the synthesized netlist, a four-state run, and the bitstream packed | run `sim-netlist-r4` on both netlists of this RTL; `make tb-icarus` on both images in `make test` (run `ci-r21`); `make release` packs both |

Met are every clock with margin on all eight routes, the shell lock, the rates, the 2 µs bound for requests sent after a retrain with two lost reply frames, the 60.1 µs wait of a request across a retrain while the host sends its backlog at the link's peak, and `make full` and `make release` from a clean checkout. Open are the double-fault bounds, which exceed 2 µs, the register port's routed pin figures, which differ between the images because routing is not locked, and the items below.

## Status

The figures below come from run `full-r6` (commits e867f0d to c8b1bcb) unless a run is named. CI (`.ci/run`) from a fresh clone with an empty home passed at commit 90a04dc (run `ci-r21`), whose RTL is the release's. The commits after it change the makefile's reference and flow release seeds, which CI does not route and whose self-tests (`make full-selftest manifest-selftest pnr-selftest shell-selftest`) were run by hand and passed, the framer testbench's entry builder (commit e8c3278, `make link-exchange` and the link unit's four owed-error faults run by hand with the same results), the documents and the run records.

Met:

- Both images meet every clock and hold on four seeds each, seven of the eight routes with the shell locked to the L2 seed 3 reference (run `full-r6`). core_clk reaches 88.43 to 90.70 MHz (L2) and 87.73 to 91.45 MHz (flow) against 75, rx_clk 159.41 to 164.37, tx_clk 144.63 to 149.52 and sram_clk 158.55 to 168.92 MHz against 120, and mgmt_clk 102.35 to 107.99 and the SPI clock 169.26 to 174.52 MHz against 50. The worst hold slack is 0.092 ns on every route, and the routed crossing check finds no fault on any route. Every route keeps at least 17.0 % of core_clk margin, where release 1.2's flow seed 2 kept 3.3 %.
- `make full` passes from a clean checkout and can fail: its verdict fails on a missed clock, a hold miss, a stalled route, a missing report or a shell difference (`make full-selftest`, in `make test`), and its runs have failed on a stalled reference and on missed flow routes (runs `full-r1`, `full-r2`, `full-r4`).
- Every async FIFO resets through a four-phase handshake in each direction, so a reset of either side empties it with the other side's clock stopped for any length of time. A core reset with the request clock stopped no longer answers requests again, and rst_n or CONTROL 0x06 after traffic no longer trips the reply queue's pointer check (R44). The FIFO testbench's stopped-clock scenarios, the top-level scenarios of each case and the Murphi model of the handshake, which catches seven planted bugs, all failed or were unbuilt before and pass now (runs `fifo-stopped-clocks`, `model-fifo`).
- The lock bits on the status pins and in STATUS are low while their link half is in reset (R45), which every top-level run now checks.
- Requests sent after a retrain's exchange no longer wait behind the exchange's error replies (R49), and the note queue holds 128 entries, so a receive reset with the host's backlog refuses no request frame for room (R50). With the first two new reply frames lost after the return, the L2 core and transmit reset scenarios fell from 2,119 and 2,061 ns to 1,819 and 1,777 ns on release 1.2 and stay there, and the L2 receive reset's refusal is gone (runs `retrain-latency`, `retrain-replies`, `retrain-backlog`).
- An owed error reply takes at least one reply slot in eleven however full the host keeps the reply queue, so a request across a retrain is answered within the specification's 60.1 µs while the host sends its backlog at the link's peak (R51). The L2 core reset with one hot key waited 141,977 ns on release 1.2 and 27,310 ns now, and the framer testbench's `+peak` case, which fails on release 1.2, gives the last of 144 errors 1,441 cycles (12.0 µs) after the exchange (runs `framer-peak`, `retrain-backlog`).
- The release set (run `full-r6`): L2 at 120.00 M lookups/s and flow at 75.00 M lookups/s under uniform and Zipfian (0.99) keys with concurrent updates, worst latency 1,828 ns (L2) and 1,761 ns (flow); one hot key at each image's full rate; two hot keys in one bank at the per-bank limit of 72 M/s, worst 1,153 ns; the full L2 rate with 72 of 120 M/s in one bank, worst 1,474 ns; a million lookups of each image with CRC errors in each direction and a receive, a transmit and a core reset.
- Every domain reset alone in mid-traffic in both images, lane-lock loss, CRC bursts, SRAM resets held for 2 µs and overlapping, transmit resets at chosen notes, late acknowledgements, lost reply frames, a core reset with the request clock stopped, resets after traffic, the lock status through link resets, core, transmit and lane-fault retrains with two reply frames lost after the return, receive resets with the host's backlog, receive and core resets with the backlog sent for over 100 µs, and the protocol models' cases: all 80 scenarios of `tests/cases/resets.list` pass with exactly one reply per request, errors only for requests in flight, no stale result and the table and both SRAMs intact, and the four double-fault scenarios are held to their derived bound of 2,943 ns (`make sim-resets`, in `make test`).
- Four independent reviews read the bank queues and head stores (R24), the SRAM ports, the transmit fabric with the tag map and the note queue's crossing (R34), and the shell lock's scripts (R39 to R43), with a failing test before each fix (runs `review-queues`, `review-sram`, `review-tx`, `review-lock`).
- The register port launches MISO on the rising SCLK edge, and on the release routes MISO keeps 1.06 ns of setup at the host on the assumed board figures, judged per route (runs `io-budget`, `full-r6`).
- The pin plan passes its check against the package database and the pin document's table (run `pins`).
- The documents state a CLEAR's effect on lookups, how long a CONTROL write holds a reset, which requests get an error reply across a retrain, the assumed board figures of both I/O budgets and the register behaviours that were left open (runs `clear-traffic`, `control-reset`).

## Known issues

- A request frame lost together with the first reply frame that carries a reply to one of its requests exceeds the 2 µs bound. A request rewind and a reply repair lie in series, and the specification derives a bound of 2,943 ns. The four scenarios of the case are held to that bound (`l2-request-reply-crc`, `flow-request-reply-crc`, `l2-request-first-reply-crc`, `flow-request-first-reply-crc`, listed in `tests/cases/resets.bounds`). Over 288 runs at -100 to 100 ppm and up to 16,000 ps of lane skew the case reached 2,407 ns in L2 and 2,230 ns in flow (run `link-double-fault-bound`, on the RTL before the receive queue's output register, which adds 13.3 ns, and the note queue's, which adds 16.7 ns to the rewind and the repair). `l2-request-first-reply-crc` reaches 2,424 ns on the release RTL (run `retrain-replies`).
- The same derivation bounds one lost reply frame by 2,130 ns and a lost repair by 2,314 ns, so neither is shown to meet 2 µs, although no run of either has exceeded 1,916 ns. Each bound takes the latency budget's 1,301 ns as the latency without a fault and grows with traffic that exceeds it, such as two hot keys at the per-bank limit (1,474 ns in run `sim-full-r11`).
- The register port's pin paths are routed afresh in each image, so its routed figures differ between the two release routes by up to 0.83 ns and `make io-budget` fails (runs `io-budget`, `full-r6`). The budget takes the worse route for each row, and CS# keeps 0.44 ns of recovery margin before the first rising SCLK edge and MISO 1.06 ns of setup at the host with an SPI clock insertion of at most 1.5 ns, a figure that no source gives. Flow seed 4, the flow release seed of release 1.2, misses the CS# recovery by 6 ps around the new shell (8.60 ns from the CS# pin), so the release takes flow seed 3, and nothing but the choice of seed keeps the budget. The router also permutes shell LUT inputs, and the 25 MHz reference enters either PLL reference input (run `review-lock`). The shell lock covers placement, parameters, pins and clocking, not routing.
- A reader whose clock restarts without a reset of its own can still deliver words written before a reset that its partner raised while it was stopped, at its first four edges. In the design only the receive queue's write side restarts that way, and its dropped words are answered by the retrain that a core reset forces (specification, Clock crossings; run `model-fifo`).
- While the request clock is stopped without a reset, status[1] and STATUS bit 1 keep the receive lock's last value, normally high, as the pin document states. The transmit side keeps framing on that stale lock.
- The static placer's strict legaliser did not finish in 45 minutes on unlocked L2 seed 1 of the release netlist, so the reference moved to seed 3 (run `full-r6`). It had stalled before on unlocked L2 seed 4 of the release 1.2 netlist, twice (run `full-r4`), on L2 seeds 1 and 2 of the release 1.1 netlist (run `full-r1`), and earlier on the unlocked flow route of seed 1 (runs `pnr-r15`, `pnr-r16`). Its cause was not found. `make full` stops a route after 90 minutes and counts it as stalled.
- `make tb-icarus-stub`, outside `make test`, fails: Icarus 13 does not elaborate the stand-in device (`tb/stub/le_tb_device.sv`, an index of two dimensions into a one-dimensional array), as it already failed before this release, so the stand-in has no four-state run. The images' own four-state runs (`make tb-icarus`) pass.
- CI's time on an idle machine is not known for this tree, which adds fourteen reset scenarios to release 1.1's, and it took 73 minutes beside the full-size runs (runs `ci-r20`, `ci-r21`).
- The L2 Zipfian release scenario rose from 1,760 to 1,828 ns on release 1.2 against release 1.1, within 2 µs, stays there on this release, and the cause was not looked into (runs `full-r5`, `full-r6`).
- The link unit testbench's planted fault of an overstated note room is caught only when the margin leaves two of the 128 entries, because its traffic never holds more notes (run `retrain-replies`). The planted faults of that testbench run by hand.
- Of the five scenarios that hold a request across a retrain to 60.1 µs while the host sends its backlog at the link's peak, only the L2 core reset with one hot key failed on release 1.2. In the others the host's 144 tags do not hold the link's peak while errors are owed, because its loop from request to reply takes about 1.1 µs, so the reply queue empties now and then and the errors leave within 9.3 µs of the return. No receive reset reached the fault in 171 runs, because its errors leave before the first reply to a new request (run `retrain-backlog`).
- With its acknowledgements held back (`--ack-lag`) and its schedule kept through a receive or core reset, the testbench host fails on second error replies for tags it had already freed, because it discards them only for frames held ahead of a gap. The L2 core reset with one hot key at request frame 50, +100 ppm and 3,000 ps of skew refuses one request frame for lack of receive FIFO room, before and after the mend. Neither was followed up (run `retrain-backlog`).
- The retrain scenarios lose the first two new reply frames after a core or transmit reset and send the host's backlog after a receive reset. Their flow forms, the lane-fault form and the L2 receive reset's latency stayed within 2 µs before the mend as well, so only the L2 core and transmit scenarios and the L2 receive reset's refusal show the faults, the transmit one only with a clock offset and skew (runs `retrain-latency`, `retrain-replies`). The form of the idle case in which the host stopped before its CONTROL write (2,210 ns before the mend) was not rebuilt.
- Lookups during a CLEAR are not bounded by 2 µs in the L2 image, so the host stops traffic for a CLEAR (run `clear-traffic`).
- The link's budget rests on an assumed 25 ps delay step and the vendor's 0.16 ns transmit skew, and nextpnr gives only fixed figures for the link's pin paths, so no routed lane skew is a measurement (run `io-budget`).
- router2 did not converge on the earlier floorplan (run `pnr-r9`), and it has not been tried on the disjoint bank boxes, so the images route with router1.
- Hold is met on every route with the pre-route moves of the DIB flops, with their LUTs, and of the LUT RAM write flops, but the DIB hold figure (0.228 ns) is substituted and the 0.3 ns skew margin assumed, because no published figure was found (run `hold-figures`). The tag map's LUT RAM read after a write of the same word uses the write-clock-to-read-data arc, which nextpnr does not time and the hold check takes at its minimum (run `review-tx`).
- The link model reaches repair runs of at most two frames at a window of three, lacks the host's idle-frame gap rule, and its `link_copies` configuration leaves out faults on idle frames (runs `model-link-rework`, `link-double-fault`). Liveness is checked only by the reset handshake's model.
- A request in flight across a retrain waits 25 to 50 µs, as the specification states, because every retrain recalibrates each lane's input delay (run `link-naks`). Beside traffic at up to the link's peak its error reply takes at least one slot in eleven, so 144 of them take up to 12.0 µs more and the wait reaches at most 60.1 µs (runs `framer-peak`, `retrain-backlog`).
- Two hot keys in different buckets of one bank at one bank's full rate (75 M/s) reach 2,018 ns (l2-hot2-beyond, runs `full-r3`, `full-r5`, `full-r6`), so the specification's per-bank limit is 72 M/s. At saturation the hot bank's queue held at most 11 of 16 entries, so the wait that the outstanding limit sets lies outside the bank queues, and where was not found (run `review-queues`).
- While one SRAM is in reset, lookups are carried at 75 M/s whatever the keys, and each SRAM port's return FIFO has no spare entry, which only the port's unit testbench checks (run `review-sram`).
- The transmit fabric reached 155.6 to 156.3 MHz out of context before the repair's copy, against the 160 MHz a unit is held to, and was not run out of context again (runs `link-repair`, `link-double-fault`). In the full images tx_clk reaches 144.63 to 149.52 MHz against 120, down from 155.47 to 161.86 MHz on release 1.2, because the owed-error count's compare now lies on the path from `reply_pop` to the reply queue's read pointer (run `full-r6`).
- The netlist runs (run `sim-netlist-r4`) are two-state and without cell delays, on the synthesized and not the routed netlist, with a table of at most 24 entries, and stay outside `make test` because a build takes 11 to 50 minutes.
- The dispatch unit testbench's 24 planted faults run by hand (`run.sh mutants`, about 13 minutes), outside `make test`, for CI time. The tag map testbench's planted faults are judged on one seed.
- The SRAM turnaround and write-race covers are reached only a few times per run, so a timing change can bring them to zero, as the receive queue's extra cycle did for `read_write_a` in flow-busy, whose seed is now 614. Verilator does not count function branches that end in a return, and the toggle figures were not examined.
- The route's booking check reads the route's internal counts, so it shows the lost margin of a shortened window rather than an overflow. Booking an SRAM that owes a write, and the merge ignoring a write's generation, are caught by no test (run `sram-reset`).
- The top-level reset scenarios find the end of each reset through internal names, and rst_n and CONTROL 0x06 are tested with the link quiet only. The SRAM ports' first access is logged 21 to 36 sram_clk cycles after the release (run `review-sram`).
- No top-level scenario reaches R34's case, a retrain starting as an acknowledgement is taken, and only the transmit framer testbench does (run `review-tx`).
- The bank boxes of EBR row 22 share rows 10 to 16 of columns 60 to 103 with SRAM A's regions, and bank cells that the hold pass moves may leave their box (run `review-floorplan-hold`). `make regions` does not see that a slice's flip-flops share clock, clock enable and reset, and the routed crossing check reports the reset synchronizers' rows without judging them.
- The route, the merge, the bank's match logic and the update engine beyond its tokens, the clock block and the routed timing of the SRAM pins have had no review of their own since the plan's review. The reset handshake had no review apart from its model and tests.
- The per-entry hit bit and aging sweep, which follow the first release, are not built.
