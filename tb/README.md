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
| `le_tb_resets.sv` | `le_tb_resets` | domain resets, lane faults, reset and retrain windows, `windows.txt` |
| `le_tb_pkg.sv` | `le_tb_pkg` | link CRC, key hash, slot packing, random source, list parsing |
| `le_tb_booking.sv` | `le_tb_booking` | the route's SRAM queue bookings against the grants of the last 12 cycles, and no push into a full SRAM request queue |
| `le_tb_notes.sv` | `le_tb_notes` | every note the transmit framer takes, followed through a transmit reset to its effect |
| `le_tb_covers.sv` | `le_tb_covers` | counts of the specification's named conditions, `covers.txt` |
| `stub/le_tb_device.sv` | `le_tb_device` | a behavioural stand-in for `le_top`, used only to test the testbench itself |

## Running

| Target | Result |
|---|---|
| `make tb-l2`, `make tb-flow` | the Verilator model of one image, from every file in `rtl/` and `sim/` |
| `make tb-run SCENARIO=<folder>` | one run of the image named in `params.txt`, log in `build/tb/log/<name>` |
| `make sim-ci` | the CI scenarios of `tests/cases/ci.list` and the empty-table scenarios of `tests/cases/netlist.list`, each checked by `model/check.py`, then the self-test |
| `make sim-full` | the release scenarios of `tests/cases/release.list`, outside CI |
| `make tb-selftest` | the testbench against the stand-in, once clean and once per planted fault, then `make tb-selftest-resets` |
| `make tb-selftest-resets` | the stand-in through four resets and two retrains, checked by `model/check.py`, then once per planted fault of the stand-in; then the stand-in through a stop of the host's forwarded clock with a core reset inside it, a held transmit reset and `rst_n` low, once clean and once per planted fault |
| `make tb-icarus` | the short smoke scenario of each image in Icarus, four-state (part of `make test`); `make tb-icarus-l2` and `make tb-icarus-flow` run one |
| `make tb-icarus-stub` | a short scenario against the stand-in in Icarus, which keeps the testbench itself runnable there |
| `make tb-lint` | Verilator lint of the testbench with the stand-in |
| `make sim-resets` | the reset and retrain scenarios of `tests/cases/resets.list`, each checked by `model/check.py` (part of `make test`); a scenario listed in `tests/cases/resets.bounds` is checked against its derived latency bound instead of 2,000 ns, and the target fails if its worst latency meets 2,000 ns, so the entry must be removed |
| `make sim-coverage` | line and toggle coverage of `rtl/` per image and file, over the CI, empty-table and reset scenarios and three unit testbenches, by `tb/coverage.py` (outside `make test`, see Coverage) |
| `make coverage-selftest` | `tb/coverage.py` on planted inputs, each of which must fail |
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
| `+resets=<item>,...` | the reset plan, in place of the scenario's own (see Resets and retrains) |
| `+lane_faults=<item>,...` | the lane faults, in place of the scenario's own |

The image is a parameter of the build (`VARIANT`), and a scenario for the other image fails at once.

A scenario's `params.txt` can also set `resets` and `lane_faults` (the plans described under Resets and retrains), `pause` (see Pauses and a stopped request clock), `ack_lag`, `burst_limit` and `retrain_offer` (see Host link end) and `reply_crc_after_retrain` (see Injected CRC errors). `model/gen.py` writes them from `--resets`, `--lane-faults`, `--ack-lag`, `--burst-limit`, `--retrain-offer` and `--reply-crc-after-retrain`, and adds consecutive CRC errors to the frame lists with `--crc-burst` and `--reply-crc-burst` (`FIRST:COUNT`). A `covers` line, read only by `model/check.py`, names cases the run must reach: `window_error` (some request in flight across a window answered with an error), `error_reuse` (a tag answered so, then reused by a request answered normally) and any of the testbench's covers (see Covers), which must be above zero in the run's `covers.txt`. A `room_refusals` line (`--room-refusals`), also read only by `model/check.py`, is the most request frames the device may refuse for room in the run, as `room_refused` of `covers.txt` counts them, and a run without that count fails. A `crossing_wait_max` line (`--crossing-wait-max`), also read only by `model/check.py`, is the longest time in ns from the first bit of a request in flight across a retrain window of `windows.txt` to its reply, both as `replies.txt` gives them. The run fails if any such request is answered later, and also if no request crosses a retrain window. `model/check.py` prints the worst such wait as `crossing wait max ns`.

A scenario whose `params.txt` sets `lookups_after_commands 1` holds its lookups until the SPI host has finished its last command, and `model/check.py` then fails any lookup sent earlier. `model/gen.py --empty-table` writes such scenarios, in which the table starts empty and every entry is inserted over SPI, so they need no backdoor.

## Covers

`le_tb_covers` counts the conditions below in every run, prints them at the end (`cover <name> <count>`) and writes them to `covers.txt`. Each is counted in the core clock unless another clock is named. The design's signals come by hierarchical reference, so the stand-in and netlist builds count only `outstanding_limit`.

| Cover | Counts | Signals |
|---|---|---|
| `bucket_shared` | cycles in which a bank fetches two lookups of one bucket | `fetch`, `fetch_pair` of `le_core` |
| `two_banks` | cycles with fetches in two banks | `fetch` |
| `four_lookups` | cycles with two fetches that both carry a pair, four lookups | `fetch`, `fetch_pair` |
| `window_full` | cycles in which all 16 queues have a head in the picker | `head_valid` of `le_picker` |
| `queue_full` | cycles in which the lanes are stopped because a queue might not take two more entries | `enq_ready`, `lane_room` of `le_dispatch` |
| `link_backpressure` | cycles in which the lanes hold requests while a queue has no room and no token waits | `enq_ready`, `enq_valid`, `tok_valid` |
| `outstanding_limit` | 25 MHz cycles with the host at 144 outstanding and a lookup due (not with a lower `outstanding`) | host |
| `insert_rejected` | inserts answered with return code 1 | `cmd_done`, `rsp` of `le_update` |
| `delete_absent` | deletes answered with return code 2 | `cmd_done`, `rsp`, `cmd` |
| `reply_miss`, `reply_hit`, `reply_error` | replies of each status written into the transmit FIFO | `hits`, `misses`, `errors` of `le_merge` |
| `read_write_a`, `read_write_b` | sram_clk cycles in which a write waits behind a read on that SRAM | `head_write`, `read_last` of `le_sram_port` |
| `write_read_a`, `write_read_b` | reads issued in the sram_clk cycle after a write on that SRAM | `write_event`, `issue`, `head_read` |
| `ecc_corrected`, `ecc_uncorrectable` | result words corrected, and uncorrectable, in lookup replies | `corrected`, `uncorrectable` of `le_merge` |
| `write_race_old` | write tokens fetched within 4 cycles after a lookup of their bucket, which is still in the bank's pipeline and sees the old entry | `fetch_meta0` |
| `write_race_new` | lookups fetched within 4 cycles after a write token of their bucket, which see the new entry | `fetch_meta0` |
| `read_in_traffic` | register reads taken (mgmt_clk) while lookups are outstanding | `step`, `step_read` of `le_regs` |

Beside the covers, design builds write `room_refused` to `covers.txt`: the rx_clk cycles in which the receive framer refuses a good in-order request frame for lack of room in the receive FIFO or the note queue (`no_room` of `le_link_rx_framer`), which counter 0x33 counts. The first eight are printed with both rooms. It is not a cover, so `tb/covers.py` does not ask for it to be named.

The picker grants at most two fetches a cycle, so grants to four distinct banks in one cycle cannot occur. The testbench fails a run that fetches in more than two banks in one cycle, and `four_lookups` counts the widest cycle that can occur. At the end a run also prints the deepest head store it saw and the cycles in which the receive FIFO held a word that a stall kept unread.

`tb/covers.py` checks that every cover is named by some scenario of each image in `tests/cases/ci.list`, `netlist.list` or `resets.list`, and adds up and prints the counts of a set's runs. `make sim-ci` and `make sim-resets` end with it.

## Coverage

`make sim-coverage` builds both images with Verilator's line and toggle coverage (`cov-l2`, `cov-flow`, with `tb/coverage.vlt` leaving the testbench and `sim/` out), runs every scenario of `tests/cases/ci.list`, `netlist.list` and `resets.list` on its image, and runs with coverage the unit testbenches of `tb/unit/mgmt` for the update engine (per image) and the register port (`+flow` per image), and `tb/unit/clocks/tb_clocks.sv`, which pulls the board reset pin low three times while the clocks run and checks that every domain reset asserts and releases. The scenario runs of each image are merged, and `tb/coverage.py` lists every file of `rtl/` with its lines and toggle points reached, and the totals of `rtl/core`, `rtl/shell`, `rtl/common` and the top. A line counts once however many points it carries, and the unit testbenches add their lines but not their toggle points, whose instances lie outside the image. A toggle point is one bit of one signal of one instance in one direction. The target fails if either image, or both together, reach less than 90 % of the lines, if a line that no run of either image reaches is missing from `tests/cases/coverage.waived`, or if a listed line is reached. Each entry of that file is a file, a line or range and the reason no run is seen to reach it, which is either that the line cannot run after elaboration or in any state, or that it is a branch of a function ending in a return, which Verilator 5.046 does not count although the branch runs. The figures of the scenarios alone are written beside the summary (`scenarios.txt`). `make coverage-selftest` runs `tb/coverage.py` on planted inputs: a line left unlisted, a stale entry, a figure below the threshold, an unreadable list, a file with no points and a broken record must each fail.

## Host link end

The host's bit period is 480 Mb/s offset by `host_ppm` against the board's 25 MHz reference, which the testbench generates exactly. The forwarded clock has its edges in the middle of the data bits. Each receive lane gets its own fixed skew, drawn from the seed between zero and `lane_skew_ps`. The host trains with the S bit as the interface specifies, and it sends at least two training blocks with S set before its first frame, so the device is sure to see it.

Lookups become due at the offered rate from the moment the host starts sending frames. What a retrain does to the schedule is set by `retrain_offer`.

| `retrain_offer` | Schedule across a retrain |
|---|---|
| `pause` (default) | pauses while the host's direction trains again, so a retrain leaves no backlog above the offered rate |
| `hold` | stops as the reset of an `rx`, `tx`, `core` or `board` item asserts, with the requests of the traffic still outstanding, and runs on from where it stopped once the host's direction has retrained and both directions carry frames, so no lookup falls due between the reset and the return |
| `keep` | runs on through the retrain, so the lookups due meanwhile are sent at the link's peak, within the outstanding limit, once the host's direction carries frames again |

Lookups already due when the schedule stops are still sent, and with `hold` the host prints the times at which it stops and starts offering. A data frame carries every due lookup that fits, as long as a tag is free, the outstanding count is below `outstanding` and fewer than 16 frames are unacknowledged. An idle frame is sent only when no data frame can be. Tags come from a last-in first-out free list, so a tag is reused as soon as its reply arrives, or, for a reply taken from a frame ahead of a gap, as soon as the host's acknowledgement covers that frame. With `ack_lag` set to n, a data frame acknowledges the reply frame n frames before the last one received, but never one earlier than the latest reply frame that freed a tag it carries, and idle frames acknowledge everything received. Every header sent while a reply gap is open acknowledges everything received too, because its gap field counts from its ack. The host resends from its oldest unacknowledged frame on a nak, once per acknowledgement and epoch, or after 512 of its word cycles without a new acknowledgement, with the current ack and nak in the rebuilt header. Its receiver takes reply frames up to 15 ahead of the expected one and sets nak with the gap field in every header while a gap is open, as the interface document describes. In the stand-in device the same link end plays the device's part: its receiver keeps nak set from a discard until it accepts a frame, and its sender repairs the frames a nak names except those it repaired within the last 64 word cycles.

Received reply lanes are sampled at the centre of the eye, found from the circular mean of the data transition phase against the forwarded clock over the first 256 transitions. Lanes are aligned on the run of four ones of the training block and deskewed by the cycle in which it appears. The host's own lock needs four consistent blocks on every lane and one clean block at word level.

Before any frame has been accepted in a direction the header carries ack 255, one before the first sequence number. The host echoes the epoch of the last good reply frame in its request headers, and it resends from its oldest unacknowledged frame when that epoch changes.

With `burst_limit` set to n, n bad reply frames (bad CRC or listed in `reply_crc_error_frames`), data or idle, among 16 counted from the first bad one make the host drop its receive lock and train again, as the device does for request frames. The count starts afresh with the first frame after every lock. A burst is a run of at least n listed frames. Listed frames beyond those that retrain the host fall after the retrain, where they are counted again.

Sequence numbers run on across a retrain in both directions. When the device's transmit lanes stop, or its training blocks report S clear, the host trains its own direction again and then resends every unacknowledged frame under its old number. A frame with a bad CRC that is followed at once by training was cut short by a retrain and is discarded without an error. Any other bad CRC, or a frame start that is neither a header nor training, fails the run.

## Injected CRC errors

`crc_error_frames` counts every request data frame the host transmits, resends included, from zero. The host inverts frame bit 500 after the CRC is computed. `reply_crc_error_frames` counts every reply data frame that arrives with a good CRC, from zero, and the host discards the listed ones as if their CRC were bad. With `reply_crc_after_retrain` set to `n:count`, the host also discards the first `count` new reply data frames of the epoch that its n-th change of the reply epoch starts (the first retrain of a run is 1). A new frame is one of that epoch numbered at or up to 15 ahead of the expected one, not held already, and each number is discarded only on its first arrival, so its repair is taken. The host counts a frame's epoch at the frame that changes it. Absolute frame numbers move with the seed and the reset's timing, and these do not. The run fails if fewer than `count` frames were discarded. `crc_errors_injected` in the summary is the number of frames actually corrupted in both directions. `replays_seen` counts the reply frames that the device sent again and the host received: a reply frame whose sequence number does not advance on the one before, and a reply frame taken in order while a gap was open with nothing held, which is how the repair of the newest lost frame arrives. `reply_errors_retrained` counts the listed reply frames that fell inside a burst that retrained the host, whose tags the retrain answers with errors instead of a resend.

## Resets and retrains

A reset plan is a comma list of items `<domain>@<when>[/<hold_ns>]`. The domains are `rx`, `tx`, `core`, `sram_a`, `sram_b`, `regs` (the register port) and `board` (the `rst_n` pin, driven low for the hold). Two CONTROL domains joined by `+`, such as `tx+core`, are reset by one CONTROL write with both bits set (0x06), and each gets its own window.

| `<when>` | The reset starts |
|---|---|
| `<ns>` | with a CONTROL write at or soon after that time, between the SPI host's transfers |
| `f<k>` | with a CONTROL write once the host has sent k request data frames |
| `t<ns>` | at exactly that time, by forcing the domain's reset request flop |
| `frame<k>` | by force, when the host starts sending request data frame k (counted from 0) |
| `ack<k>` | by force, when an acknowledgement covering request frame k reaches the host |
| `accept<k>` | by force, when the device accepts request frame k (`le_link_rx_framer`'s `accept`) |
| `write<k>` | by force, in the fetch cycle of write token k that carries an SRAM write (k counted from 0) |
| `sramwrite<k>` | by force, when write item k enters that SRAM port's request queue (`sram_a` or `sram_b`) |
| `wide<k>` | by force, in the first fetch cycle after request frame k that grants three or four lookups, more than one open SRAM can take |
| `note<kind><k>` | by force (transmit only), in the cycle before the transmit framer takes the first note of that kind after request frame k: `tags`, `accept`, `nak`, `base` (an ACK note that moves the replay window's base) or `ack` (an ACK note that leaves it, such as a nak alone) |
| `end` | by force, when the window of the item before ends |
| `pause<ns>` | that long after the pause starts (see below), with a CONTROL write, or for `board` by force |

A forced request is held for 320 ns, as CONTROL holds it for 16 mgmt_clk cycles, or for `hold_ns` when given. `board` has no CONTROL bit, so it takes only the forced forms and `pause<ns>`; it drives `rst_n` low for the hold, its window opens as the pin falls and lasts until the core reset has released and the link has retrained, and `model/check.py` treats it as a core window for return code 5. With a CONTROL write, `hold_ns` holds the request by force for that long after the synchronizer asserts. The register port has no CONTROL bit, so `regs` is always forced, on the stage flops of its synchronizer (`u_clocks.u_mgmt_rst.stage`), and only between commands. The SPI host then starts a read of ID at the release, so that its first SCLK edge comes 10 to 12 ns into the first mgmt_clk cycle after the reset, and it must report ready 0.

The testbench finds each reset through the output of the domain's reset synchronizer, by hierarchical reference. A reset opens a window when that output rises. A register port or SRAM reset closes it when the output falls. A receive, transmit or core reset must be followed by a retrain, seen as the host's own direction training again, and its window ends when the host receives its first frame after the retrain. A lane fault opens a window for its duration and a CRC burst at its first frame, and both must also be followed by a retrain. A retrain by the host's burst rule beyond the reply bursts listed opens a window at the frame that completes the count. A retrain not seen within 400 µs, or a window still open at the end of the run, fails it.

Link resets need no extra timing for the first access after them, because the host sends its first frame as soon as the retrain ends. At the full rate an SRAM port has requests queued when its reset ends, and a core reset is followed by a retrain, after which the first request frame reaches the core. The cases `ack<k>` and `accept<k>` check that they were reached: at the reset some request of frame k must still be unanswered, and for `accept<k>` no acknowledgement of frame k may have reached the host by the release. A transmit reset stops tx_clk at its divider, so a request forced in the cycle before a note is taken lets the framer take the note at the first edge after the release, the edge at which the framer's own reset copy rises. The case `note<kind><k>` checks that the framer's reset and its note register both rose on that edge.

A receive or transmit item with `hold_ns`, written through CONTROL, is followed at once by a read of STATUS, which must fall inside the held reset (at least 200 ns after it asserted and before it released, or the case is not reached) and must show that link half unlocked (bit 1 receive, bit 2 transmit).

In every run the testbench also watches the lock pins: from 100 ns after a link half's reset synchronizer output asserts, or after `rst_n` is driven low, until that reset releases, `status[1]` (receive) or `status[2]` (transmit) must not be high. The 100 ns are the status pins' two-flop synchronizer on core_clk (three cycles of 13.3 ns, specification, Clock crossings, `u_status_sync`) and a cycle of the link clock plus a two-flop crossing between the link clocks behind the lock flag (four cycles of 8.3 ns), with margin. The summary prints the time over which the pins were checked.

A lane fault is `<lane>@<from_ns>/<length_ns>:<kind>`, where lane is a number from 0 to 23 or `all`, and kind is `garbage` (random bits) or `stuck` (the lane stops toggling).

## Pauses and a stopped request clock

A scenario's `pause` is `<after>/<idle_ns>/<length_ns>[/stop]` (`model/gen.py --pause`). The host holds lookup `after` and every later one; once all earlier lookups are answered, every request frame is acknowledged, no reply gap is open and both directions carry frames, the link idles for `idle_ns`, and the pause starts and lasts `length_ns`, while the lookup schedule waits. With `stop` the host stops its forwarded clock for the pause: `rx_clk_pad` and every request lane stay low, and its sender makes idle frames only, which reach no pin. When the clock runs again, in its own phase, the host trains its direction again and leaves training only on `S` = 1 in a training block received after the restart, so a device that kept a stale lock is seen to drop it and lock anew. The stop opens a window (`stop`) that must be followed by a retrain, and the held lookups follow once the host's direction carries frames again. Reset items at `pause<ns>` count from the pause's start. Such a run checks, as every run does, that no request already answered is answered again and that the lookups after the pause are answered once each.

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

A check that cannot run fails the run, as does any error message. The testbench exits non-zero and writes `result fail` in the summary. A failed `$error` in the RTL, such as the async FIFO's checks of its reset exchange, stops a Verilator run at once (Verilator's error limit is 1): it prints `%Error: ... Assertion failed` and `Verilog $stop` and exits with 1, without a summary, so `make sim-ci` and `make sim-resets` fail the scenario and show the line. Icarus prints `ERROR:` and goes on, so `make tb-icarus` searches its log for that.

| Check | Where |
|---|---|
| run ends before the time limit, and replies keep coming while requests are outstanding | testbench |
| every tag answered exactly once, no reply for a tag that is not outstanding | testbench |
| every planned reset happened, was followed by a retrain where one is due, and its window closed | testbench |
| `status[1]` and `status[2]` low from 100 ns into a reset of their link half or of `rst_n`, and STATUS bits 1 and 2 low in a held receive or transmit reset | testbench |
| every planned pause started, and a stopped request clock was followed by a retrain | testbench |
| the first transfer after a register port reset reports ready 0, and ID reads correctly after it | testbench |
| every lookup sent and answered, every command done | testbench |
| good CRC on every reply and idle frame except one cut short by a retrain, header and idle reserved bits zero, frame alignment kept | testbench |
| reply lane transitions at least 0.15 bit from the host's sampling point, no unknown lane value | testbench |
| SRAM pin timing and control, and the two mirrors equal at the end | testbench |
| the route's booking count of each SRAM request queue equals the grants and replayed writes that may still push into it, and no push finds the queue full (design builds only) | `le_tb_booking` |
| every note the transmit framer takes is in its note register in its first cycle out of reset, an ACK note reaches the compare stage after that cycle and, if it moves the base, the base one cycle later, an ACCEPT or NAK note sets the ack field after that cycle (and a NAK note the nak bit), and the tags of a TAGS note are in the map two cycles later (design builds only) | `le_tb_notes` |
| no unknown status, interrupt, SRAM control or forwarded clock output once the core is out of reset (four-state runs) | testbench |
| MISO reserved bits zero, ID of the built image, a command completes | testbench |
| counters for hits, misses, error replies, inserts, rejected inserts, deletes, request frames accepted, request frames with bad CRC, SRAM reads and writes equal the testbench's own counts (skipped in runs with a reset plan, lane faults or a burst limit) | testbench |
| counters read once during the lookups no larger than at the end (skipped as above) | testbench |
| no counter read while its group is being copied, no snapshot register changed while it is copied | design's own checks in `le_regs` and `le_top` |
| scenario files complete and parsed | testbench and `model/check.py` |
| status, result and slot of every reply and command against the model and table versions | `model/check.py` |
| an error reply (zero result) beyond the model only for a request in flight across a window, sent before it ended and answered after it started | `model/check.py` |
| no hit or miss after a retrain for a request whose frame was acknowledged before the retrain's window ended | `model/check.py` |
| return code 5 only for a command that a core reset window overlaps, its outcome taken from the read-back | `model/check.py` |
| the bucket RAMs (read through their backdoor, `banks.hex`) and SRAM A (`sram.hex`) at the end equal the table after the last command | `model/check.py` |
| latency bound, for requests no window crossed, and rate | `model/check.py` (`--latency-limit-ns`, `--min-rate-mlps`) |
| summary consistent with the logs | `model/check.py` |

## Netlist runs

`flow/netlist.tcl` writes the stitched netlist of `make synth` as Verilog (`build/netlist/<image>.v`), and a netlist run builds the testbench around its `le_top`, which has lost the `VARIANT` parameter, so `LE_DUT_PARAMETERS` is defined empty. The image is still told by the build, and the ID register must agree with it. A netlist has no reset probes and no bank backdoor, so it takes no reset plan and `model/check.py` runs with `--no-readback`. The cells take yosys's own simulation models (`common_sim.vh` and `ccu2c_sim.vh` of `yosys-config --datdir`/ecp5, read with `NO_INCLUDES` so that its Diamond wrappers stay out), and the primitives that yosys leaves as black boxes take the project's models.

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

`make tb-selftest-resets` runs a scenario of `model/gen.py` on the stand-in with a forced core reset, a 2 µs reset of SRAM A, a transmit reset and a register port reset. The stand-in keeps a tag map, retrains its link on a receive, transmit or core reset, and after the host's first header answers every tag still mapped with an error. The clean run must pass the testbench and `model/check.py`, and each planted run must fail one of them with its own message.

| `+plant=` | Fault in the stand-in | Expected failure |
|---|---|---|
| `reset_duplicate` | the first error reply after a retrain sent twice | reply for a tag that is not outstanding |
| `reset_drop` | the first error reply after a retrain not sent | missing reply |
| `stale_hit` | one held hit sent after a retrain in place of its error | `check.py`: hit after a retrain |
| `error_not_in_flight` | one hit answered with an error 5 µs after a retrain | `check.py`: error where the model has a hit |
| `mirror_write` | a write to SRAM B alone when SRAM A is reset | mirror mismatch |
| `no_retrain` | no retrain after a transmit reset | no retrain seen |
| `regs_ready` | the ready bit kept across a register port reset | first transfer after the reset reported ready |
| `status_locked` | the lock pins and STATUS bits 1 and 2 kept high from the first lock on | `status[2]` high in a transmit reset, and STATUS bit 2 in the held one of the stop scenario |
| `replay` | a core reset sends the last eight replies again, as a receive queue that kept its old words would | reply for a tag that is not outstanding |

The stand-in's lock pins and STATUS bits 1 and 2 are low while their link half, or `rst_n`, is in reset, its link stays unlocked while a link or core reset or `rst_n` holds it, and `rst_n` low after power-up resets every domain. The stop scenario (`selftest-stop`) stops the host's clock for 20 µs with a core reset 2 µs into the stop, then holds a transmit reset for 6 µs with a STATUS read inside it, then drives `rst_n` low for 2 µs, and must pass the testbench and `model/check.py` on the stand-in.

`make tb-icarus-stub` plants one more in Icarus, `unknown`, where the stand-in drives an unknown interrupt output 20 µs into the run and the testbench must report an unknown control output. The self-test also runs three broken copies of the scenario, which must fail: a `params.txt` line with one field, a `lookups.txt` one line short, and a `sram.hex` one line short.
