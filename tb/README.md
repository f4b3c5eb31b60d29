# Top-level testbench

The testbench drives every pin of `le_top` with real time. A model of the network processor's link end sends requests on the 24 receive lanes and takes replies from the 12 transmit lanes, two SRAM models sit on the SRAM pins, and an SPI host runs the table commands. It reads a scenario folder made by `model/gen.py` and writes the log folder that `model/check.py` checks. It runs in Verilator 5 with `--timing`, and it also elaborates in Icarus for four-state runs.

| File | Module | Contents |
|---|---|---|
| `le_tb.sv` | `le_tb` | pins, reference clock and reset, scenario parameters, watchdog, end-of-run checks, summary |
| `le_tb_host.sv` | `le_tb_host` | request scheduling at the offered rate, tags, outstanding limit, reply matching, `replies.txt` |
| `le_tb_link_end.sv` | `le_tb_link_end` | training, framing, CRC, sequence, ack, nak, replay buffer and go-back-N, CRC error injection |
| `le_tb_serdes.sv` | `le_tb_serdes` | lane drivers with clock offset and skew, receive sampling, lane alignment and deskew |
| `le_tb_sram.sv` | `le_tb_sram` | pipelined no-turnaround SRAM with board timing and pin checks |
| `le_tb_spi_host.sv` | `le_tb_spi_host` | 48-bit mode 0 transfers at 50 MHz, `commands.txt`, `commands_out.txt` |
| `le_tb_pkg.sv` | `le_tb_pkg` | link CRC, key hash, slot packing, random source, list parsing |
| `stub/le_tb_device.sv` | `le_tb_device` | a behavioural stand-in for `le_top`, used only to test the testbench itself |

## Running

| Target | Result |
|---|---|
| `make tb-l2`, `make tb-flow` | the Verilator model of one image, from every file in `rtl/` and `sim/` |
| `make tb-run SCENARIO=<folder>` | one run of the image named in `params.txt`, log in `build/tb/log/<name>` |
| `make sim-ci` | the CI scenarios of `tests/cases/ci.list` and the empty-table scenarios of `tests/cases/netlist.list`, each checked by `model/check.py`, then the self-test |
| `make sim-full` | the release scenarios of `tests/cases/release.list`, outside CI |
| `make tb-selftest` | the testbench against the stand-in, once clean and once per planted fault |
| `make tb-icarus` | the short smoke scenario in Icarus, four-state |
| `make tb-icarus-stub` | a short scenario against the stand-in in Icarus, which keeps the testbench itself runnable there |
| `make tb-lint` | Verilator lint of the testbench with the stand-in |
| `make sim-resets` | the first CI scenario once per domain, with that domain reset alone at 60 µs and error replies allowed |
| `make sim-coverage` | line coverage of `rtl/` over the CI scenarios, both images merged, by `tb/coverage.py` |
| `make sim-netlist-l2`, `make sim-netlist-flow` | the image's empty-table scenario of `tests/cases/netlist.list` on its synthesized netlist, checked by `model/check.py`, outside CI; `TB_ARGS` is passed to the run |

A run takes these plusargs.

| Plusarg | Meaning |
|---|---|
| `+scenario=<folder>` | scenario folder, required |
| `+table=<folder>` | the same folder, read by the bank RAMs' simulation backdoor |
| `+log=<folder>` | output folder, required, must exist |
| `+time_limit_us=<n>` | simulated time limit (default 1 ms plus 3 times the offered lookup time plus 200 µs a command) |
| `+watchdog_us=<n>` | longest time without a reply while requests are outstanding (default 200) |
| `+plant=<fault>` | a planted fault, see below |
| `+resets=<domain>@<ns>,...` | CONTROL writes that reset a domain alone (`rx`, `tx`, `core`, `sram_a`, `sram_b`), each at or soon after its time |

The image is a parameter of the build (`VARIANT`), and a scenario for the other image fails at once.

A scenario whose `params.txt` sets `lookups_after_commands 1` holds its lookups until the SPI host has finished its last command, and `model/check.py` then fails any lookup sent earlier. `model/gen.py --empty-table` writes such scenarios, in which the table starts empty and every entry is inserted over SPI, so they need no backdoor.

## Host link end

The host's bit period is 480 Mb/s offset by `host_ppm` against the board's 25 MHz reference, which the testbench generates exactly. The forwarded clock has its edges in the middle of the data bits. Each receive lane gets its own fixed skew, drawn from the seed between zero and `lane_skew_ps`. The host trains with the S bit as the interface specifies, and it sends at least two training blocks with S set before its first frame, so the device is sure to see it.

Lookups become due at the offered rate from the moment the host starts sending frames. A data frame carries every due lookup that fits, as long as a tag is free, the outstanding count is below `outstanding` and fewer than 16 frames are unacknowledged. An idle frame is sent only when no data frame can be. Tags come from a last-in first-out free list, so a tag is reused as soon as its reply arrives. The host resends from its oldest unacknowledged frame on a nak or after 512 of its word cycles without a new acknowledgement, with the current ack and nak in the rebuilt header.

Received reply lanes are sampled at the centre of the eye, found from the circular mean of the data transition phase against the forwarded clock over the first 256 transitions. Lanes are aligned on the run of four ones of the training block and deskewed by the cycle in which it appears. The host's own lock needs four consistent blocks on every lane and one clean block at word level.

Before any frame has been accepted in a direction the header carries ack 255, one before the first sequence number. The host echoes the epoch of the last good reply frame in its request headers, and it resends from its oldest unacknowledged frame when that epoch changes.

Sequence numbers run on across a retrain in both directions. When the device's transmit lanes stop, or its training blocks report S clear, the host trains its own direction again and then resends every unacknowledged frame under its old number. A frame with a bad CRC that is followed at once by training was cut short by a retrain and is discarded without an error. Any other bad CRC, or a frame start that is neither a header nor training, fails the run.

## Injected CRC errors

`crc_error_frames` counts every request data frame the host transmits, resends included, from zero. The host inverts frame bit 500 after the CRC is computed. `reply_crc_error_frames` counts every reply data frame that arrives with a good CRC, from zero, and the host discards the listed ones as if their CRC were bad. `crc_errors_injected` in the summary is the number of frames actually corrupted in both directions. `replays_seen` counts go-back-N rewinds in both directions: the host's own (on nak or timeout) and the device's, seen as a reply frame whose sequence number does not advance on the one before.

## SRAM model

Both SRAMs load `sram.hex`. Every check below refers to the device pins. Because the forwarded SRAM clock and every other signal have the same 0.8 ns trace, the part sees its inputs as they were at the device pin at the clock edge.

| Item | Value at the device pins |
|---|---|
| address and control setup, hold (assumed part figures) | 1.5 ns, 0.5 ns before and after the rising edge of `sX_clk` |
| write data | sampled at the second rising edge after the write's address, same setup and hold |
| read data driven | from 2.6 ns after the second rising edge after the read's address (unknown value) |
| read data valid | from 4.8 ns after that edge to 2.6 ns after the next one |
| read data valid, write next | from 4.8 ns after that edge to 1.55 ns before the next one |

The model stops driving a read's data 1.55 ns before the next edge when the following cycle is a write, because neither simulator can show the short bus contention of the real part there. Outside the valid window it drives an unknown value in Icarus and a random one in Verilator, so a capture at the wrong time reads a word that is not a codeword of its slot. The model fails on an unknown or changing control input near an edge, a burst cycle, an address above the result words, and unknown write data. At the end of a run every word of A is compared with B.

## SPI host

Transfers are 48 bits in mode 0 with a 20 ns SCLK period and 200 ns with CS# high between transfers, the interface minimum. A transfer counts as taken only when the next transfer returns ready, and one that is not taken is sent again. For each line of `commands.txt` the host waits for `not_before_ns`, writes KEY0 to KEY3, RESULT and SLOT, writes COMMAND, reads CMD_STATUS until its sequence field has advanced by one and busy is clear, and reads RSP_SLOT to RSP_RESULT. After the first command it writes SNAPSHOT and reads every counter while the lookups still run. Planned resets are written to CONTROL between transfers, while the host waits for a command's time or polls its status. `start_ns` is the 48th rising SCLK edge of the COMMAND transfer that was taken, and `done_ns` is the edge that sampled the last sequence bit of the first status word showing the new sequence. Both are early and late bounds, so `model/check.py` never rejects a table version that could have been current.

## Checks

A check that cannot run fails the run, as does any error message. The testbench exits non-zero and writes `result fail` in the summary.

| Check | Where |
|---|---|
| run ends before the time limit, and replies keep coming while requests are outstanding | testbench |
| every tag answered exactly once, no reply for a tag that is not outstanding | testbench |
| every lookup sent and answered, every command done | testbench |
| good CRC on every reply and idle frame except one cut short by a retrain, header and idle reserved bits zero, frame alignment kept | testbench |
| reply lane transitions at least 0.15 bit from the host's sampling point, no unknown lane value | testbench |
| SRAM pin timing and control, and the two mirrors equal at the end | testbench |
| no unknown status, interrupt, SRAM control or forwarded clock output once the core is out of reset (four-state runs) | testbench |
| MISO reserved bits zero, ID of the built image, a command completes | testbench |
| counters for hits, misses, error replies, inserts, rejected inserts, deletes, request frames accepted, request frames with bad CRC, SRAM reads and writes equal the testbench's own counts (skipped in runs with domain resets) | testbench |
| counters read once during the lookups no larger than at the end (skipped in runs with domain resets) | testbench |
| no counter read while its group is being copied, no snapshot register changed while it is copied | design's own checks in `le_regs` and `le_top` |
| scenario files complete and parsed | testbench and `model/check.py` |
| status, result and slot of every reply and command against the model and table versions | `model/check.py` |
| latency bound and rate | `model/check.py` (`--latency-limit-ns`, `--min-rate-mlps`) |
| summary consistent with the logs | `model/check.py` |

## Netlist runs

`flow/netlist.tcl` writes the stitched netlist of `make synth` as Verilog (`build/netlist/<image>.v`), and a netlist run builds the testbench around its `le_top`, which has lost the `VARIANT` parameter, so `LE_DUT_PARAMETERS` is defined empty. The image is still told by the build, and the ID register must agree with it. The cells take yosys's own simulation models (`common_sim.vh` and `ccu2c_sim.vh` of `yosys-config --datdir`/ecp5, read with `NO_INCLUDES` so that its Diamond wrappers stay out), and the primitives that yosys leaves as black boxes take the project's models.

| Netlist cell | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | yosys |
| DP16KD | `sim/netlist/DP16KD.sv`, the 36-bit mode as yosys maps it and the 18-bit mode of `le_block_ram` (port A writes, port B reads) |
| BB | `sim/BB.sv` |
| EHXPLLL, ECLKBRIDGECS, ODDRX1F | `sim/` |
| ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F | `sim/link_prims.sv` |

Synthesis turns the SRAM data pins' BB into TRELLIS_IO cells, whose yosys model has no delay. `flow/netlist.tcl` writes them back as BB, so the netlist run sees the same pad delays as the RTL run, and it fails if any TRELLIS_IO is not bidirectional. The DP16KD model fails at time zero on any mode, write mode, chip select decode or initial contents other than those the design uses. Because every flip-flop model starts at its reset value, the netlist starts as the device does after configuration, while Verilator starts the RTL's registers at zero.

Bank RAMs have no backdoor in a netlist, and both SRAM models are still loaded from `sram.hex`, so a netlist run takes only a scenario that starts from an empty table.

## Planted faults

`make tb-selftest` runs the testbench against the stand-in device once cleanly and once with each fault below, and fails unless every planted run fails.

| `+plant=` | Fault | Expected failure |
|---|---|---|
| `crc` | one bit of reply lane 0 inverted at the sampler | bad CRC from the device |
| `duplicate` | the first reply taken twice | reply for a tag that is not outstanding |
| `drop` | the first reply ignored | watchdog, then the missing reply listed |
| `stall` | replies ignored after the first frame | watchdog |
| `mirror` | one word of SRAM B inverted before the comparison | mirror mismatch |
| `counter` | the hits counter read one too high | counter disagrees |
| `eye` | the host samples half a bit from the eye centre | lane changed near the sampling point |
| `miso` | the stand-in sets a reserved MISO bit | reserved bits |
| `sram_hold` | the stand-in changes an SRAM address bit 200 ps after the edge | SRAM hold |
| (`+time_limit_us=30`) | a limit shorter than the run | time limit |

`make tb-icarus-stub` plants one more in Icarus, `unknown`, where the stand-in drives an unknown interrupt output 20 µs into the run and the testbench must report an unknown control output. The self-test also runs three broken copies of the scenario, which must fail: a `params.txt` line with one field, a `lookups.txt` one line short, and a `sram.hex` one line short.
