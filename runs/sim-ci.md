# Top-level simulation, CI set

The CI set is `make sim-ci`: the five scenarios of `tests/cases/ci.list` on both Verilator images, each checked by `model/check.py`, then the testbench's self-test against its stand-in device. The testbench was at commit a658d3b. The design was the working tree at the same time, in which `rtl/le_top.sv`, the shell top, the clocks, the SRAM port and the `sim/` models were not yet committed, so the figures belong to that tree and not to a commit. The whole target took 13 min 42 s of wall time, with three full-length runs loading the machine.

## Scenarios

| Scenario | Replies | Hits / misses / errors | Rate (M/s) | Latency max / p99 (ns) | Request frames resent | `check.py` |
|---|---|---|---|---|---|---|
| l2-uniform | 1,200 | 918 / 263 / 19 | 12.00 | 1,388 / 896 | 6 | PASS |
| l2-zipf | 1,200 | 914 / 267 / 19 | 11.99 | 1,482 / 1,149 | 4 | PASS |
| flow-uniform | 1,200 | 944 / 242 / 14 | 12.02 | 1,221 / 889 | 4 | PASS |
| flow-zipf | 1,200 | 929 / 250 / 21 | 11.99 | 1,465 / 1,149 | 4 | PASS |
| smoke-l2 | 40 | 33 / 4 / 3 | 8.42 | 1,214 / 1,214 | 3 | PASS |

Every injected request CRC error was answered by one nak and a go-back-N resend, and every injected reply error by one device replay. The device's counters matched the testbench's own counts in every run, for example in l2-uniform:

```
counter 21 hits               918
counter 30 request frames     1194
counter 31 bad CRC            1
counter 38 SRAM A reads       918
counter 39 SRAM B reads       4
counter 3a SRAM writes        4
```

## Self-test

All thirteen faulty runs failed with their own message, and the clean run against the stand-in passed. Four of the lines:

```
planted crc: failed as it must: 11904000 ps error: host link: frame with a bad CRC
planted drop: failed as it must: 84000000 ps error: testbench: no reply for lookup 0 (tag 0, sent at 7360 ns)
planted sram_hold: failed as it must: 7463297 ps error: SRAM A: address or WE# changed 200 ps after the clock edge
broken lookups: failed as it must: 32328233 ps error: host: lookups.txt ends after 2999 lines, params.txt gives 3000
```

## Domain resets

`make sim-resets` ran l2-uniform five times, each with one domain reset through CONTROL at 60 µs, and `check.py --allow-error-replies`.

| Domain | Result | First error |
|---|---|---|
| rx | fail | no reply for 100 µs with 9 requests outstanding |
| tx | fail | reply for tag 5, which has no request outstanding |
| core | fail | no reply for 100 µs with 6 requests outstanding |
| sram_a | pass | |
| sram_b | pass | |

The SRAM resets lose nothing and leave the mirrors equal. The three link-side resets fail in the design, which does not yet carry epochs or answer the tag map after a retrain. After the transmit reset the device sent a hit for lookup 883 (tag 5) at 87,789 ns and then a second reply for the same tag 165 ns later, before the host had acknowledged the first. A reply of the older epoch should have been dropped at the framer.

## Coverage

`make sim-coverage` merged the line coverage of the five scenarios on both images: 1,445 of 1,574 lines of `rtl/`, 91.8 %. The files below 90 % are `le_update.sv` (62.4 %, five commands a scenario), `le_clocks.sv` (54.5 %), `le_picker.sv` (76.9 %), `le_regs_agent.sv` (85.0 %) and `le_regs.sv` (88.3 %). `le_crc32.sv` shows 0 % because its functions run only at elaboration, so its lines are never hit at run time.

On the tree of commit f438e07, whose RTL is that of commit 4d25cf5, the same target covered 1,804 of 1,949 lines, 92.6 %, in 6 minutes. The files below 90 % are `le_picker.sv` (43.6 %), `le_update.sv` (66.1 %), `le_clocks.sv` (80.6 %), `le_regs_agent.sv` (85.0 %) and `le_bank.sv` (89.7 %). The picker's figure fell from 76.9 % because Verilator now counts the lines of its two functions (`no_later` and `lut_init`), which it reports as never hit, as it does for `le_crc32.sv`. Every one of the picker's 22 lines without a hit lies in them, as the annotated listing of `verilator_coverage --annotate` shows.

On the tree of commit 04bae50 (the RTL of commit 42686d4, with the dispatch's head blocks and the shell changes of run `shell-full`), the same target, over the five scenarios of `tests/cases/ci.list`, covered 1,883 of 2,032 lines, 92.7 %, in 6 minutes. The files below 90 % are the same five.

## Fixes to the testbench

| Problem | Before | After |
|---|---|---|
| a conditional operator around `pop_front()` of a 93-bit queue returns zero in Verilator 5.046 | the stand-in lost every SRAM access after the first hundred, and lookups stalled at 571 replies | the pop is written as an `if`, 3,000 of 3,000 replies |
| `$isunknown()` of a concatenation is always true in Icarus 13 | every SRAM edge failed as unknown control | the reduction `^{...} === 1'bx` is used |
| a signed size cast as an array index reads unknown in Icarus 13 | three of every four training blocks were lost and the stand-in never locked | indices are taken modulo the array size |
| CS# high time of 100 ns, below the interface's new minimum of 200 ns | one SPI retry per run | 200 ns |
| a frame cut short by a retrain counted as a device CRC error | rx reset failed at once with a bad CRC | the cut frame is discarded, and the run fails later on the missing replies |

## Four-state run

`make tb-icarus` runs smoke-l2 on the design in Icarus 13. The design elaborated once `le_sram_port.sv` no longer needed a constant index there. All 40 lookups were answered and `check.py` passed, but the run failed on one unknown MISO bit:

```
5480000 ps error: spi: MISO word 80004c45000X has unknown or nonzero reserved bits
```

Bit 0 of ID is `image_flow`, which reaches the register port from the port expression `.flow_image(VARIANT == VARIANT_FLOW)` in `le_top`. Icarus 13 evaluates a port expression that compares a parameter with a constant imported from a package as unknown, while the same comparison through a local parameter gives 0, as a minimal module outside the design shows. The same signal selects the request slot layout in the receive framer, where the unknown value happens to take the L2 branch. No status, interrupt, SRAM control or forwarded clock output was unknown once the core was out of reset.

## Four-state run after the bank and counter changes

On the tree of commit 22efcf4 `make tb-icarus` no longer elaborated. Icarus 13 refuses a part select taken straight from a function's result, which the bank's table backdoor had come to use for its interleaved ways, and an unpacked array assigned whole in the SPI host model:

```
tb/le_tb_spi_host.sv:297: error: the type of the variable 'counters' doesn't match the context type.
```

The backdoor now shifts the interleaved bucket and casts it to 36 bits, and the host model copies the counters one by one. With both changes smoke-l2 passes in Icarus with no unknown control output, 40 of 40 replies matching the model (`summary: 40 replies, 8.276 M/s, latency max 1318 ns p99 1318 ns, result pass`), and lint and `make sim-ci` pass in Verilator. The run is outside `make test`, so a change that breaks it is caught only when it is run by hand.

## Not run

The smoke test on the synthesized netlist has not been built. The bank backdoor is absent from a netlist, so it needs a scenario whose table starts empty.
