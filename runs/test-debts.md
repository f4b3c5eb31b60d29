# test-debts: held transmit notes, the four-state run and the dispatch seeds

The transmit framer takes notes from the receive side's ordered queue (ACK, TAGS, ACCEPT, NAK) and must hold a note that it has taken through a transmit reset, then apply it, because a lost acknowledgement leaves its tags in the outstanding-tag map when the host reuses them. Commit 8d60323 made the framer do so after l2-long-retrains stopped on a tag set twice, but no scenario aimed a transmit reset at a note. This record covers that test, the four-state Icarus run in `make test` and the seeds of the dispatch unit testbench in `make test`. The testbench is that of commit 7b3f95f and the scripts those of commit 5569c62, both with the RTL of commit bebe1ff, run in Verilator 5.046 and Icarus 13.0 on a machine shared with other runs, at most three cores at a time.

## Transmit reset at a chosen note

A reset plan item `tx@note<kind><k>` watches the framer's `note_pop` at every falling edge of tx_clk after request frame k and forces the transmit reset request in the cycle in which the first note of that kind is offered. The kinds are `tags`, `accept`, `nak`, `base` (an ACK note whose number lies inside the replay window, so it moves the base) and `ack` (an ACK note that leaves the base, here the host's nak after a discarded reply frame). The transmit reset stops tx_clk at its CLKDIVF, so the framer takes the note at the first edge after the release, and its reset copy `u_framer_rst` rises at that same edge. The testbench reads the framer at that edge and fails the run with "case not reached" unless its reset, its note register's valid bit and the note register itself all show the chosen note there.

A new checker, `le_tb_notes`, runs in every design build. It follows each note the framer takes, counting only cycles out of reset.

| Cycle out of reset after the take | Check |
|---|---|
| first | the note is in the note register |
| second | an ACK note is in the acknowledgement stage; an ACCEPT or NAK note has set the ack field, and a NAK note the nak bit |
| third | an ACK note that moves the base has moved it to its number plus one; the tags of a TAGS note are set in the map |

Each check runs once, in the cycle after the step it names, so a reset that starts at that step's edge does not hide an effect that the reset itself clears later (the nak bit).

The five scenarios are added to `tests/cases/resets.list`, so `make sim-resets` and `make test` run them. Each is the L2 image at the full rate with 4,800 lookups.

| Scenario | Plan | Note taken at the reset |
|---|---|---|
| l2-treset-note-tags | `tx@notetags150` | TAGS, 4 tags |
| l2-treset-note-accept | `tx@noteaccept150` | ACCEPT 146 |
| l2-treset-note-base | `tx@notebase150` | ACK 67, moves the base |
| l2-treset-note-ack | `tx@noteack150`, reply frame 80 discarded by the host | ACK 79 with nak, leaves the base |
| l2-treset-note-nak | `tx@notenak150`, request frame 152 with a bad CRC | NAK 151 |

Each scenario ran on four builds: the head, the head with the framer file of commit 8d60323's parent, the head with a planted drop (`note_q_valid` cleared by the reset, the old behaviour) and the head with the testbench's force moved one cycle late.

| Scenario | Head | Framer before 8d60323 | Planted drop | Force a cycle late |
|---|---|---|---|---|
| tags | pass | fail: note register | fail: note register, 4 tags not in the map, 4 lookups without a reply | fail: case not reached |
| accept | pass | fail: note register, ack field 145 | fail: the same | fail: case not reached |
| base | pass | fail: note register, acknowledgement stage, base 67; tag map assertion | fail: the same | fail: case not reached |
| ack | pass | fail: note register, acknowledgement stage | fail: the same | fail: case not reached |
| nak | pass | fail: note register, nak not set | fail: the same | fail: case not reached |

Lines from the runs:

```
38063333 ps the transmit framer takes the base note, number 67
notes: 236 ACK, 1406 TAGS, 473 ACCEPT and 0 NAK taken, 1 held through a transmit reset, 7859 checks
summary: 4800 replies, 69.272 M/s, latency max 26809 ns p99 25726 ns, result pass

(framer before 8d60323)
38413333 ps error: notes: ACK note 67 taken by the transmit framer: not in the note register after the reset
38430000 ps error: notes: ACK note 67 taken by the transmit framer: base 67
[38434167] %Error: le_link_tag_map.sv:322: Assertion failed in le_tb.dut.u_shell.u_link_tx.u_fabric.u_framer.u_map.unnamedblk11: tag 124     set twice

(force a cycle late)
38409267 ps error: resets: case not reached: the framer's reset did not start on the edge that took the base note
```

On the framer before 8d60323 the base scenario reproduces the failure of l2-long-retrains: the lost acknowledgement left tag 124 set, and the next TAGS note set it again. The other four fail on the new checker alone. The old framer offered a TAGS note to the map in the first cycle of the reset, and the map took it, so its tags were not lost and every lookup was answered, but the note did not wait through the reset as the specification requires. A lost ACCEPT, NAK or nak-only ACK is covered later by the next accepted frame's number or by the host's rewind at the retrain, so without the checker those runs pass.

With the whole reset set, `make -k -j3 sim-resets` ran 36 scenarios: 35 pass and flow-crc-burst-reply fails as listed in `tests/cases/resets.known`. The checker found nothing in the other 31, and in three of them (l2-treset-after-ack, l2-ack-late-treset, flow-reset-tx) a note happened to be held through the reset. It adds no measurable time to a run (5.86 s and 5.92 s for l2-double-retrain without and with it).

A first version confirmed the reset's edge in a process forked from the item's task. In Verilator 5.046 that fork made the two items of `rx@frame100,rx@end` run under each other's numbers, so l2-double-retrain failed with "rx reset item 0 never happened". The edge is now read in line, after the release.

## Four-state run in make test

`make tb-icarus` compiles the design and testbench with iverilog (12 s) and runs the smoke scenario in vvp on one core. It took 2 min 03 s and 2 min 09 s from a generated scenario set, and `make test` now runs it. CI_PARAGRAPH

A copy of the design with the interrupt flop's reset removed (`irq <= irq` in place of `irq <= 1'b0` in `le_regs`) failed as it must:

```
2046667 ps error: testbench: unknown control output: status 1001 irq_n x SRAM A 1110 SRAM B 1110 tx clock 1
FATAL: tb/le_tb.sv:398: testbench failed with 845 errors
make: *** [tb/tb.mk:130: tb-icarus] Error 1
```

## Dispatch seeds

`run.sh mutants` could not run on the head. Its copy of the design made only `rtl/core`, and `le_lutram` had moved to `rtl/common` in commit 9a4edad, so the copy failed before the baseline. Row 21 (tok_ready without room) no longer matched after commit bebe1ff rewrote the token's ready flag, and it is aimed again at the new line with the same fault (`tok_ready <= !tok_ready && |tok_hit`). The script now judges each row on a list of seeds (`SEEDS`, `CYCLES`), runs them side by side, and plants a list of rows (`MUTANTS`).

Seeds 1 to 6 at 50,000 cycles caught all 23 rows on every seed, and no first error came later than cycle 23,364. `make dispatch-unit` therefore runs seeds 1 to 6 at 30,000 cycles, side by side, which took 28 s from a clean build folder (26 s for the single seed before). `SEEDS="1 2 3 4 5 6" CYCLES=30000 run.sh mutants`, the same runs with each row planted, passed the unchanged design and caught all 23 rows on all six seeds (`mutants: 23 passed, 0 failed`, 11 min 42 s). The checks are those that failed on seed 1, and the first error is the range over the six seeds.

| Row | Fault | Checks failed, seed 1 | First error (cycle) |
|---|---|---|---|
| 0 | stamp comparison reversed | age, idle, once, width | 421 to 3,870 |
| 1 | a queue without a head counted as older | age, idle, width | 443 to 3,180 |
| 2 | two older heads in the bank's own quarter allowed by the grant tree | width | 1,987 to 9,840 |
| 3 | pair granted without its successor present | age, early, idle, margin, order, pair, store, width | 813 to 2,699 |
| 4 | same-bucket flag without the tail's lookup test | pair | 1,943 to 6,858 |
| 5 | head store advancing without the grant enable | age, corner, hot drain, idle, once, pair, store | 10 |
| 6 | admission room one place larger | admission, age, depth, idle, margin, once, order, pair, store | 461 to 6,736 |
| 7 | enq_ready ignoring a waiting token | admission, age, depth, idle, margin, once, order, pair, store, token | 431 to 4,361 |
| 8 | grant block fed from the arrival instead of the stage | age, early, idle, margin, order, pair, store, width | 7 |
| 9 | admission counting a pair as one pop | admission, corner, hot stall, token | 20 |
| 10 | stamp advanced by the bank's own stage bits | age, idle, once, width | 426 to 4,188 |
| 11 | entry store taking both lanes' entries on lane 0's write bit | order | 415 to 2,687 |
| 12 | single ignored by the grant enable | corner, single | 445 to 3,724 |
| 13 | quarter stage register taking the arrivals a cycle early | corner, order, store | 9 |
| 14 | pop command without the grant enable | age, allow, early, hot drain, idle, margin, order, pair, single, store | 10 |
| 15 | entry store read address ignoring pairs | margin, order | 20 |
| 16 | quarter key register taking the lanes' keys a cycle early | order | 20 |
| 17 | head store read pointer ignoring pairs | age, idle, pair, store | 20 |
| 18 | single inverted | idle, single | 414 to 2,684 |
| 19 | head shown to the picker a cycle before its write | age, early, idle, margin, once, order, width | 31 |
| 20 | fetch halves swapped | order | 20 |
| 21 | tok_ready without room | admission, age, depth, idle, margin, once, order, pair, store, token | 3,238 to 14,451 |
| 22 | entry store's fetch register not reset | reset | 2,851 to 23,364 |

Rows 5, 8, 9, 13 to 17, 19 and 20 fail within 31 cycles on every seed, six of them first on the design's own assertions. Row 22 is caught by the reset check alone, 2 to 9 times a run, and on seed 4 not before cycle 23,364. The run script's own verdict was also seen failing: a copy of the tree with row 22 planted made `run.sh 60 "1 2 3 4 5 6" 30000` print a FAIL line for each seed and exit with 1.

## Not checked

- The note scenarios run on the L2 image only. The framer is part of the shell, which is the same in both images.
- Each note kind is placed at the take and not at the later stages. A reset one cycle later was run only as the planted fault of the testbench above.
- The planted framer faults and the late force were run by hand in copies of the tree, and `make test` does not run them.
- The planted unknown was run by hand, and `make test` runs only the clean four-state run.
- The dispatch mutants were judged at KEY_W 60 only, as before, and `make test` runs no KEY_W 104 build.
