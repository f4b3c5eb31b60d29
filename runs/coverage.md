# Coverage and covers

The coverage run and the covers were made on the RTL of commit 22dbaba, which no later commit on this branch changes, with the testbench, lists and scripts of the commit that adds this record. Both images were built with Verilator 5.046, and the three targets ran together in 18 min 37 s of wall time with three jobs on a shared machine:

    make -j3 -k TB_JOBS=1 sim-ci sim-resets sim-coverage

All 11 scenarios of the CI set (`ci.list`, `netlist.list`) and the self-test passed, all 46 scenarios of `resets.list` passed, and `sim-coverage` passed. The coverage images take 4 to 7 minutes each to build and the 57 coverage runs about as long again as the plain runs, so `sim-coverage` stays outside `make test`. Its self-test (`make coverage-selftest`) is part of `make test`.

## Line and toggle coverage

Every scenario of `ci.list`, `netlist.list` and `resets.list` ran on the coverage image of its variant, and the unit testbenches of the update engine (per image), of the register port (`+flow` per image) and of the clocking (`tb/unit/clocks`, new) added their line points. The toggle figures are of the scenario runs alone. Lines are reached by some run of the image, and a toggle point is one bit of one signal of one instance in one direction. Files without line points have only toggle figures.

| Unit | L2 lines | L2 toggles | Flow lines | Flow toggles |
|---|---|---|---|---|
| `core/le_bank.sv` | 70 / 78 (89.7 %) | 61,308 / 69,280 (88.5 %) | 70 / 78 (89.7 %) | 73,588 / 85,024 (86.5 %) |
| `core/le_bank_ebr.sv` | 15 / 15 (100.0 %) | 26,988 / 31,232 (86.4 %) | 15 / 15 (100.0 %) | 23,788 / 31,232 (76.2 %) |
| `core/le_bank_queue.sv` | 55 / 55 (100.0 %) | 2,101 / 2,138 (98.3 %) | 55 / 55 (100.0 %) | 1,094 / 1,130 (96.8 %) |
| `core/le_bank_queue_head.sv` | 44 / 44 (100.0 %) | 1,056 / 1,076 (98.1 %) | 44 / 44 (100.0 %) | 1,020 / 1,076 (94.8 %) |
| `core/le_core.sv` | 38 / 38 (100.0 %) | 2,874 / 3,118 (92.2 %) | 38 / 38 (100.0 %) | 3,312 / 3,578 (92.6 %) |
| `core/le_core_counters.sv` | 13 / 13 (100.0 %) | 74 / 120 (61.7 %) | 13 / 13 (100.0 %) | 74 / 120 (61.7 %) |
| `core/le_core_inflight.sv` | 36 / 36 (100.0 %) | 472 / 484 (97.5 %) | 36 / 36 (100.0 %) | 460 / 476 (96.6 %) |
| `core/le_dispatch.sv` | 75 / 80 (93.8 %) | 3,169 / 3,490 (90.8 %) | 75 / 80 (93.8 %) | 3,500 / 3,842 (91.1 %) |
| `core/le_dispatch_grant.sv` | none | 1,068 / 1,068 (100.0 %) | none | 1,064 / 1,068 (99.6 %) |
| `core/le_dispatch_lut.sv` | none | 115 / 336 (34.2 %) | none | 115 / 336 (34.2 %) |
| `core/le_dispatch_select.sv` | none | 370 / 378 (97.9 %) | none | 352 / 378 (93.1 %) |
| `core/le_hash_lane.sv` | 30 / 30 (100.0 %) | 744 / 784 (94.9 %) | 30 / 30 (100.0 %) | 1,193 / 1,222 (97.6 %) |
| `core/le_lanes.sv` | none | 1,084 / 1,128 (96.1 %) | none | 1,440 / 1,480 (97.3 %) |
| `core/le_merge.sv` | 109 / 109 (100.0 %) | 2,744 / 3,090 (88.8 %) | 109 / 109 (100.0 %) | 2,716 / 3,090 (87.9 %) |
| `core/le_picker.sv` | 21 / 37 (56.8 %) | 11,016 / 11,080 (99.4 %) | 21 / 37 (56.8 %) | 11,016 / 11,080 (99.4 %) |
| `core/le_route.sv` | 202 / 202 (100.0 %) | 1,854 / 4,504 (41.2 %) | 202 / 202 (100.0 %) | 1,777 / 4,504 (39.5 %) |
| `core/le_unpack.sv` | 88 / 88 (100.0 %) | 1,942 / 1,996 (97.3 %) | 88 / 88 (100.0 %) | 2,295 / 2,344 (97.9 %) |
| `core/le_update.sv` | 187 / 192 (97.4 %) | 2,392 / 2,660 (89.9 %) | 189 / 192 (98.4 %) | 2,974 / 3,190 (93.2 %) |
| `shell/le_clocks.sv` | 36 / 36 (100.0 %) | 121 / 124 (97.6 %) | 36 / 36 (100.0 %) | 121 / 124 (97.6 %) |
| `shell/le_crc32.sv` | 0 / 12 (0.0 %) | 704 / 704 (100.0 %) | 0 / 12 (0.0 %) | 704 / 704 (100.0 %) |
| `shell/le_lane_align.sv` | 33 / 33 (100.0 %) | 106 / 106 (100.0 %) | 33 / 33 (100.0 %) | 106 / 106 (100.0 %) |
| `shell/le_link_edge_clock.sv` | none | 8 / 8 (100.0 %) | none | 8 / 8 (100.0 %) |
| `shell/le_link_rx.sv` | none | 846 / 922 (91.8 %) | none | 848 / 922 (92.0 %) |
| `shell/le_link_rx_align.sv` | 74 / 74 (100.0 %) | 2,900 / 2,918 (99.4 %) | 74 / 74 (100.0 %) | 2,918 / 2,918 (100.0 %) |
| `shell/le_link_rx_delay.sv` | 82 / 82 (100.0 %) | 1,616 / 1,648 (98.1 %) | 82 / 82 (100.0 %) | 1,595 / 1,648 (96.8 %) |
| `shell/le_link_rx_fabric.sv` | 11 / 11 (100.0 %) | 1,945 / 2,052 (94.8 %) | 11 / 11 (100.0 %) | 1,947 / 2,052 (94.9 %) |
| `shell/le_link_rx_framer.sv` | 278 / 278 (100.0 %) | 3,815 / 4,028 (94.7 %) | 277 / 278 (99.6 %) | 3,655 / 4,028 (90.7 %) |
| `shell/le_link_rx_phy.sv` | 2 / 2 (100.0 %) | 542 / 542 (100.0 %) | 2 / 2 (100.0 %) | 542 / 542 (100.0 %) |
| `shell/le_link_snap.sv` | 36 / 36 (100.0 %) | 257 / 1,262 (20.4 %) | 36 / 36 (100.0 %) | 253 / 1,262 (20.0 %) |
| `shell/le_link_tag_map.sv` | 130 / 130 (100.0 %) | 1,105 / 1,998 (55.3 %) | 130 / 130 (100.0 %) | 1,049 / 1,998 (52.5 %) |
| `shell/le_link_tx.sv` | none | 458 / 540 (84.8 %) | none | 458 / 540 (84.8 %) |
| `shell/le_link_tx_fabric.sv` | 4 / 4 (100.0 %) | 694 / 780 (89.0 %) | 4 / 4 (100.0 %) | 694 / 780 (89.0 %) |
| `shell/le_link_tx_framer.sv` | 339 / 339 (100.0 %) | 4,614 / 4,984 (92.6 %) | 339 / 339 (100.0 %) | 4,621 / 4,984 (92.7 %) |
| `shell/le_link_tx_phy.sv` | none | 132 / 132 (100.0 %) | none | 132 / 132 (100.0 %) |
| `shell/le_regs.sv` | 156 / 161 (96.9 %) | 2,506 / 2,980 (84.1 %) | 156 / 161 (96.9 %) | 2,491 / 2,980 (83.6 %) |
| `shell/le_regs_agent.sv` | 20 / 20 (100.0 %) | 644 / 648 (99.4 %) | 20 / 20 (100.0 %) | 644 / 648 (99.4 %) |
| `shell/le_regs_request.sv` | 13 / 13 (100.0 %) | 22 / 22 (100.0 %) | 13 / 13 (100.0 %) | 22 / 22 (100.0 %) |
| `shell/le_shell.sv` | 18 / 18 (100.0 %) | 2,090 / 2,372 (88.1 %) | 18 / 18 (100.0 %) | 2,083 / 2,372 (87.8 %) |
| `shell/le_spi_target.sv` | 35 / 35 (100.0 %) | 457 / 484 (94.4 %) | 35 / 35 (100.0 %) | 457 / 484 (94.4 %) |
| `shell/le_sram_counters.sv` | 15 / 15 (100.0 %) | 175 / 474 (36.9 %) | 15 / 15 (100.0 %) | 162 / 474 (34.2 %) |
| `shell/le_sram_pins.sv` | 29 / 29 (100.0 %) | 848 / 856 (99.1 %) | 29 / 29 (100.0 %) | 842 / 856 (98.4 %) |
| `shell/le_sram_port.sv` | 93 / 93 (100.0 %) | 1,528 / 1,682 (90.8 %) | 93 / 93 (100.0 %) | 1,513 / 1,682 (90.0 %) |
| `common/le_async_fifo.sv` | 114 / 114 (100.0 %) | 3,754 / 3,832 (98.0 %) | 114 / 114 (100.0 %) | 3,755 / 3,832 (98.0 %) |
| `common/le_block_ram.sv` | 8 / 8 (100.0 %) | 882 / 884 (99.8 %) | 8 / 8 (100.0 %) | 882 / 884 (99.8 %) |
| `common/le_lutram.sv` | 6 / 6 (100.0 %) | 796 / 796 (100.0 %) | 6 / 6 (100.0 %) | 972 / 972 (100.0 %) |
| `common/le_reset_sync.sv` | 6 / 6 (100.0 %) | 34 / 34 (100.0 %) | 6 / 6 (100.0 %) | 34 / 34 (100.0 %) |
| `common/le_sync.sv` | 4 / 4 (100.0 %) | 296 / 328 (90.2 %) | 4 / 4 (100.0 %) | 296 / 328 (90.2 %) |
| `le_top.sv` | 7 / 7 (100.0 %) | 1,948 / 2,450 (79.5 %) | 7 / 7 (100.0 %) | 1,940 / 2,450 (79.2 %) |
| **core** | 983 / 1,017 (96.7 %) | 121,371 / 137,962 (88.0 %) | 985 / 1,017 (96.9 %) | 131,778 / 155,170 (84.9 %) |
| **shell** | 1,404 / 1,421 (98.8 %) | 28,133 / 32,266 (87.2 %) | 1,403 / 1,421 (98.7 %) | 27,865 / 32,266 (86.4 %) |
| **common** | 138 / 138 (100.0 %) | 5,762 / 5,874 (98.1 %) | 138 / 138 (100.0 %) | 5,939 / 6,050 (98.2 %) |
| **top** | 7 / 7 (100.0 %) | 1,948 / 2,450 (79.5 %) | 7 / 7 (100.0 %) | 1,940 / 2,450 (79.2 %) |
| **total** | 2,532 / 2,583 (98.0 %) | 157,214 / 178,552 (88.0 %) | 2,533 / 2,583 (98.1 %) | 167,522 / 195,936 (85.5 %) |


Both images together reach 2,534 of 2,583 lines (98.1 %). Without the unit testbenches the scenarios reach 2,498 lines in L2 (96.7 %) and 2,483 in flow (96.1 %), where `le_update.sv` has 167 and 156 of 192 lines (87.0 % and 81.2 %), `le_regs.sv` 146 of 161 and `le_clocks.sv` 34 of 36. The update engine's unit testbench runs clear, the refused command codes, the out-of-range slot of the flow image, probes aborted by an SRAM reset and uncorrectable words in SEARCH, which no scenario sends. The last record of this target (92.6 %, run `sim-ci`) counted lines only, over the five CI scenarios with both images merged, on older RTL.

The lowest toggle figures are `le_link_snap.sv` (20 %), `le_sram_counters.sv` (35 to 37 %), `le_dispatch_lut.sv` (34 %) and `le_route.sv` (40 to 41 %). They were not examined. Counter words whose upper bits never toggle in runs this short, and constant LUT inputs, are the likely reasons, but that was not checked.

## Lines that no run reaches

The first run of the target with an empty `tests/cases/coverage.waived` failed, as it must, on 53 lines in eight files:

```
FAIL rtl/core/le_bank.sv: lines 200-203,205,214-215,217 are reached by no scenario and not listed in tests/cases/coverage.waived
FAIL rtl/shell/le_clocks.sv: lines 123-124 are reached by no scenario and not listed in tests/cases/coverage.waived
FAIL rtl/shell/le_link_tx_framer.sv: lines 160-161 are reached by no scenario and not listed in tests/cases/coverage.waived
```

| Lines | Outcome |
|---|---|
| `le_clocks.sv` 123-124, the board reset pin setting the receive link's reset request | reached by the new `tb/unit/clocks` testbench, which pulls the pin low three times while the clocks run. The top-level testbench holds the pin low from time zero, before any clock runs, so the branch gets no edge |
| `le_link_tx_framer.sv` 160-161, a go-back-N resend after the replay timeout | reached by the new `l2-reply-crc-run-beyond` and `flow-reply-crc-run-beyond`, where the host discards 40 reply frames in a row and does not retrain. In the L2 run the framer's replay timer ran out twice (its `timeout` flag rose twice, and never in `l2-reply-crc-pair` or `l2-uniform`, the two other runs looked at) and the device resent 40 frames, and every lookup was answered once, with a worst latency of 14,460 ns (L2) and 11,410 ns (flow) |
| `le_crc32.sv` 10-13, 17-21, 23-25 and `le_picker.sv` 46-60, 63 | listed: functions that run only at elaboration, for parameters |
| `le_update.sv` 363-364 | listed: the default of a case that names all 16 values of the 4-bit state |
| `le_bank.sv` 200-203, 205, 214-215, 217, `le_dispatch.sv` 196-200, `le_update.sv` 155, `le_regs.sv` 75-79 | listed as uncounted: branches of functions that end in a return |

Verilator 5.046 counts no branch of a function that ends in `return`. A module outside the design with a three-way function ending in returns and a two-way one assigning a variable, each called 20 times, annotated as follows, so those lines run in every scenario that uses the functions and still read zero:

```
 000020   function automatic logic [1:0] pick(input logic [1:0] x);
%000000     if (x == 2'd0)
%000000       return 2'd3;
 000020   function automatic logic [1:0] pick2(input logic [1:0] x);
~000015     if (x == 2'd0)
%000005       r = 2'd3;
```

## Covers

`tb/le_tb_covers.sv` counts the conditions of the specification in every run and writes `covers.txt`. A scenario's `--covers` names the ones it must reach, `model/check.py` fails the run if one stays at zero, and `tb/covers.py` fails if some cover is named by no scenario of an image. The counts are summed over each set's runs, per image.

| Cover | CI L2 | CI flow | Resets L2 | Resets flow | Named in |
|---|---|---|---|---|---|
| `bucket_shared` | 4,156 | 2,598 | 1,643 | 491 | `*-busy` |
| `two_banks` | 9,929 | 6,119 | 60,197 | 22,100 | `*-busy` |
| `four_lookups` | 2 | 2 | 0 | 0 | `*-busy` |
| `window_full` | 0 | 0 | 53 | 56 | `l2-sram-a-hold`, `flow-sram-hold-window-beyond` |
| `queue_full` | 175 | 1,082 | 115 | 0 | `*-saturate-beyond` |
| `link_backpressure` | 56 | 984 | 74 | 0 | `*-saturate-beyond` |
| `outstanding_limit` | 348 | 288 | 10,112 | 870 | `*-saturate-beyond` |
| `insert_rejected` | 5 | 5 | 0 | 0 | `*-busy` |
| `delete_absent` | 3 | 3 | 0 | 0 | `*-busy` |
| `reply_miss` | 6,229 | 4,050 | 15,955 | 6,059 | `*-busy` |
| `reply_hit` | 29,023 | 20,009 | 121,079 | 44,877 | `*-busy` |
| `reply_error` | 348 | 251 | 11 | 8 | `*-busy` |
| `read_write_a` | 2 | 1 | 1 | 0 | `*-busy` |
| `read_write_b` | 1 | 1 | 1 | 0 | `*-busy` |
| `write_read_a` | 5 | 3 | 1 | 0 | `*-busy` |
| `write_read_b` | 3 | 4 | 1 | 0 | `*-busy` |
| `ecc_corrected` | 24 | 25 | 0 | 0 | `*-busy` |
| `ecc_uncorrectable` | 12 | 11 | 0 | 0 | `*-busy` |
| `write_race_old` | 3 | 1 | 10 | 5 | `*-busy` |
| `write_race_new` | 3 | 3 | 15 | 6 | `*-busy` |
| `read_in_traffic` | 266 | 260 | 231 | 187 | `*-busy` |

No existing scenario reached `four_lookups`, `window_full` in the flow image, `queue_full`, `link_backpressure`, `outstanding_limit` at 144 or any turnaround in the flow image, so four scenarios were added to `ci.list` and one to `resets.list`. The empty-table scenarios delete an absent key, but they also run on the synthesized netlist, where no cover but `outstanding_limit` is counted, so they name none. `l2-busy` and `flow-busy` run at the full rate with Zipfian keys of exponent 1.6 and 20 commands (`--command-kinds`, new in `model/gen.py`), and `l2-saturate-beyond` and `flow-saturate-beyond` offer two hot keys of one bank above its fetch rate. Each SRAM takes only 14 writes in a busy run, so the turnarounds are few. Of the three L2 seeds tried with these arguments, 611 missed `read_write_a`, 621 missed `four_lookups` and 622 reached every cover, and the one flow seed tried, 612, reached every cover. `write_race_old` was 1 in each busy run. These counts sit close to zero and can drop to it with any change of timing, which the named covers will then report.

The specification's grants to four distinct banks in one cycle cannot occur, because the picker grants at most two fetches a cycle. The testbench fails any run with fetches in more than two banks in one cycle, and none did, and `four_lookups` counts the widest cycle that can occur, two fetches that each carry a pair.

A full queue is counted as the design sees it, a queue that might not take two more entries. At saturation the deepest head store held 11 of its 16 entries in both images, because the admission counts the entries in flight and the pops of the last two cycles. During a 2 us SRAM reset in `l2-sram-a-hold` it reached 15. The receive FIFO held a word that a stall left unread in 19 cycles of `l2-saturate-beyond`, 24 of `l2-double-retrain` and 6 of `l2-sram-a-hold`, and in no flow run of the three sets. In `flow-saturate-beyond` the host sat at its limit of 144 for 288 cycles of 25 MHz, so the limit probably stops the traffic before the FIFO fills, which was not looked into further. `link_backpressure` therefore counts the cycles in which the lanes hold requests that a full queue will not take.

## What failed

`flow-sram-a-hold` was first named for `window_full` and failed its run with the cover at zero, which is the check working:

```
FAIL case not reached: cover window_full stayed at zero
```

The flow image's one-fetch rate is its full rate, so no queue grows while one SRAM is in reset. The cover moved to the new `flow-sram-hold-window-beyond`, a 10 us reset of SRAM B at the link's peak of 84 M/s, which reached it in 56 cycles, and `flow-sram-a-hold` keeps its old covers.

An earlier attempt at the board reset edge pulled `rst_n` high for the first picosecond of every top-level run. With it, `flow-reset-sram-a` and `flow-reset-sram-b` failed their `window_error` cover (no request in flight across the 339 ns window answered with an error), and both passed again once the change was withdrawn. The list's own comment says a reset at a fixed time reaches that case only by chance, and these two runs show how little it takes, a shift of the start by 1 ps. The change was replaced by the clocking unit testbench.

## On the release RTL

`make -j3 sim-coverage` on a clone of commit bcad6c4, whose RTL is that of the release routes of run `pnr-r17`, with the receive, register port, repair and SPI changes, passed with the same line figures:

```
image l2    total (all files)   2564 / 2615    98.0 %  157491 / 178632  88.2 %
image flow  total (all files)   2565 / 2615    98.1 %  167594 / 196016  85.5 %
all images: 2566 of 2615 lines reached by some image, 98.1 %
```

The core reaches 96.7 % (L2) and 96.9 % (flow) of its lines, the shell 98.8 % in both, and the update engine 97.4 % and 98.4 %.

## Other checks run

`make tb-icarus` elaborated the testbench with the covers in Icarus and passed smoke-l2 four-state (`summary: 40 replies, 8.458 M/s, latency max 1384 ns p99 1385 ns, result pass`, no assertion failed). `make tb-lint`, `make docs`, `make coverage-selftest` and the 217 tests of `model/tests` passed. The clocking unit testbench failed 3 of its 10 checks with the receive request's asynchronous set removed from a copy of `le_clocks.sv`, and `tb/covers.py` failed on a copy of `resets.list` without `window_full`.

## Not run

The rest of `make test` (synthesis, packing, the mutants, the other unit testbenches) was not run on this branch, nor were `make sim-full` and the netlist runs. The unit testbenches of `tb/unit/mgmt` ran here only as Verilator coverage builds, not through `run.sh`, whose Icarus steps and lint were not run. No toggle figure was examined, and the toggle points of the bank RAM arrays are counted as Verilator gives them.
