# sim-resets: reset and retrain scenarios at commit aaafcb5

`make -k -j3 sim-resets` ran the 22 scenarios of `tests/cases/resets.list`, each checked by `model/check.py` with the in-flight rule, the stale rule, the table read-back and the covers of its scenario, on two trees:

- the testbench of commit 504973e with the RTL of commit 9cc6db7 (today's design), 118 s of wall time on three cores,
- a scratch merge, never committed, of commit b649548 (the same testbench and checks, with the report of the first SRAM access) with the branch heads `link` 35acde1, `sram` 990da6c and `grant` 5cd8e96, 74 s. The merge conflicted only in the port lists of `le_top`, where both sides were kept, and in the specification's text.

l2-retrain-reuse was then changed from a receive reset to a core reset (commit aaafcb5) and run again alone on both trees. An earlier merge, of `link` 8871d0e, `sram` 69f095a and `grant` 6df4fd3, failed every link and core scenario for the same reasons as today's design, and the SRAM scenarios were also run on commit bde0d62 merged with `sram` 69f095a alone.

## Results

| Scenario | Today's design | Merged branches |
|---|---|---|
| l2-reset-rx | fail: hits after the retrain for requests acknowledged before it, 10 replies missing | pass, 26 error replies in flight |
| l2-reset-tx | fail: a second reply for tag 22, hits after the retrain | pass, 144 error replies |
| l2-reset-core | fail: no retrain, 72 replies missing | pass, 76 error replies |
| l2-reset-sram-a | pass, 11 error replies in flight | fail: `le_route` assertion, 3 items granted in one cycle under single |
| l2-reset-sram-b | pass, 11 error replies in flight | fail: the same assertion |
| l2-reset-regs | pass | pass |
| flow-reset-rx | fail: hits after the retrain, 6 replies missing | pass, 15 error replies |
| flow-reset-tx | fail: hits after the retrain, 38 replies missing | pass, 99 error replies |
| flow-reset-core | fail: no retrain, 44 replies missing | pass, 46 error replies |
| l2-sram-a-hold | pass, see below | fail: the same assertion |
| l2-sram-b-hold | pass, see below | fail: the same assertion |
| l2-lane-one | fail: no retrain seen | pass, 41 error replies |
| l2-lane-all | fail: hits after the retrain | pass, 41 error replies |
| l2-crc-burst-request | fail: no retrain seen | pass, 40 error replies |
| l2-crc-burst-reply | fail: hits after the retrain | pass, 144 error replies |
| l2-treset-after-ack | fail: a second reply for tag 70, hits after the retrain | pass, 130 error replies |
| l2-treset-before-ack | fail: hits after the retrain, 60 replies missing | pass, 144 error replies |
| l2-retrain-reuse | fail: no retrain after the core reset, no error reply | pass, 10 error replies, their tags reused |
| l2-double-retrain | fail: hits after the retrains, 7 replies missing | pass, 19 error replies |
| l2-core-reset-mid-insert | fail: 81 replies missing (the insert returned code 5) | pass, 79 error replies, the insert's outcome taken from the read-back |
| l2-sram-reset-mid-insert | fail: mirrors differ at 7ca8, old result after the insert | fail: the same assertion |
| l2-ack-late-treset | fail: hits after the retrain, 51 replies missing | pass, 140 error replies |

Every failure on today's design is one that the specification's retrain, epochs and tag map, or its SRAM reset rules, remove: replies of the old epoch after a retrain, no error reply for a request in the tag map, no retrain where one is due, and a mirrored write that one SRAM missed. From l2-reset-tx:

```
68980100 ps window 0 opens: tx
114058125 ps error: host: reply for tag 22, which has no request outstanding
FAIL replies.txt:2732: lookup 2732 got hit dcba7d2 after a retrain, though its frame was acknowledged at 68641 ns, before the retrain ended
```

and from the same scenario on the merged branches:

```
68980100 ps window 0 opens: tx
112641500 ps window 0 closes after a retrain
summary: 4800 replies, 51.075 M/s, latency max 46169 ns p99 45253 ns, result pass
```

On the merged branches every scenario with a link or core reset, a lane fault or a CRC burst passes. The five SRAM scenarios stop at the route's own assertion:

```
[69166667] %Error: le_route.sv:435: Assertion failed in le_tb.dut.u_core.u_route: 3 items granted in one cycle under single
```

The route raises `single` while one SRAM is closed, but `le_core` ties the picker's `single` input, which `grant` added, to zero, so the SRAM reset cases cannot pass until the two are joined. On `sram` 69f095a alone the same assertion stopped four of them, and l2-sram-reset-mid-insert passed there with four error replies in flight and the mirrors equal.

## SRAM held in reset for 2 us

On today's design, with Zipfian keys at 120 M/s and one port held in reset for 2.03 us from request frame 150:

| Scenario | Replies during the reset | Error replies in flight | Worst latency, in flight | Worst latency, others |
|---|---|---|---|---|
| l2-sram-a-hold | 62 (30.5 per us) | 10 | 3,102 ns | within 2,000 ns |
| l2-sram-b-hold | 62 (30.5 per us) | 8 | 3,102 ns | within 2,000 ns |

The picker grants nothing while a port's request room reads zero, so the rate falls to a quarter during the reset. The first access at the port's pins came 29.9 sram_clk cycles after its synchronizer released, counted at the data edge, two cycles after the address. The specification sets no rate or latency bound during an SRAM reset, so these figures are reported and not checked.

## Self-test

`make tb-selftest-resets` ran the stand-in through a forced core reset, a 2 us reset of SRAM A, a transmit reset and a register port reset. The clean run passed the testbench and `model/check.py`, and every planted fault failed with its own message:

```
planted reset_duplicate: failed as it must: 15962334 ps error: host: reply for tag 5, which has no request outstanding
planted reset_drop: failed as it must: 98000000 ps error: testbench: no reply for lookup 1822 (tag 1, sent at 27858 ns)
planted stale_hit: failed as it must: FAIL replies.txt:311: lookup 312 got hit b9da555 after a retrain, though its frame was acknowledged at 15129 ns, before the retrain ended
planted error_not_in_flight: failed as it must: FAIL replies.txt:963: lookup 961 key 2873309bf0a5611 got error 0000000, model hit 83899de (versions 0 to 0)
planted mirror_write: failed as it must: 94240000 ps error: testbench: SRAM mirrors differ at 000004d2: A cb0000000, B fffffffff
planted no_retrain: failed as it must: 93740000 ps error: resets: window 2 (tx) still open at the end, no retrain seen
planted regs_ready: failed as it must: 34541000 ps error: spi: the first transfer after a register port reset reported ready
```

The model's own tests add the window rules, the covers, the read-back and an aborted command, each seen to fail on a bad log.

## Fixes to the testbench

| Problem | Before | After |
|---|---|---|
| a new frame offered while the host left training was dropped, because leaving training resends the unacknowledged frames first | its tags stayed outstanding and the run ended on the watchdog | no new frame is offered until the resends are done |
| lookups fell due at the offered rate through a retrain of 24 to 44 us | the host sent the backlog above the full rate, and latencies after the retrain exceeded 2 us | the schedule pauses while the host trains |
| a word neither header nor training after a transmit reset | the run failed on lost frame alignment | inside a window the host realigns, and the count is reported |

## Long run

l2-long-retrains ran on the merged branches in 13 minutes: one million lookups at 120 M/s with 40 CRC errors in each direction and a receive, a transmit and a core reset through CONTROL. Every lookup was answered once and matched the model, 269 with an error across the three windows, and the table read back intact, but 24 replies outside any window took 2,058 to 2,141 ns, so `check.py` failed on the latency bound:

```
host: 1000000 lookups sent, 1000000 replies, peak 144 outstanding, 100 commands, 1 SPI retries
summary: 1000000 replies, 114.595 M/s, latency max 46212 ns p99 1148 ns, result pass
FAIL 24 replies exceed 2000 ns, worst 2141.0 ns
```

The 24 were sent at 6,441 to 6,442 us, 700 us after the core reset's window, and answered in two reply frames 167 ns apart. Their cause, presumably a replay after one of the injected reply CRC errors, was not traced.

## Time in CI

`make test` runs `sim-resets` after `sim-ci`. On three cores the 22 scenarios took 118 s on today's design, where most fail on the 200 us watchdog, and 74 s on the merged branches, against 80 s for `make sim-ci`. CI took 15 minutes at commit 42686d4 with `make -j4`, so the set should add one to two minutes, which keeps it under 20 minutes. This was estimated from these runs, not measured in CI.

## Not checked

- The CRC burst threshold, four bad frames among sixteen, is taken from the `link` branch's receive side, and the specification does not state it yet. The scenarios send eight bad frames in a row, and the host retrains its own receiver after four in a row.
- A window ends when the host receives its first frame after the retrain. A request sent just before a window whose frame was lost may be answered with an error and pass, because the host cannot tell whether the device accepted it.
- The first access after an SRAM or core reset is not timed to the synchronizer's release. At the full rate the port has requests queued at the release, and after a core reset the link retrains first.
- l2-core-reset-mid-insert expects the insert either to take effect or not, as return code 5 allows, and decides which from the read-back. The bank model's stronger outcome, that the new result is always seen, is not checked.
- Of the two long runs of `tests/cases/release.list`, only l2-long-retrains was run, once, on the merged branches, and flow-long-retrains not at all.
- The netlist runs have no reset probes and no bank backdoor, so they take no reset plan and skip the read-back.

## On the integrated design

`make -k -j2 sim-resets` on commit ba26f2f, which holds the grant block, the SRAM reset handling with `single` joined to the picker, the link retrain with the tag map and the transmit framer's acknowledgement stage. 21 of the 22 scenarios pass. The figures come from each run's `replies.txt` and `windows.txt`: the error replies, the worst latency of a request in flight across a window, and the worst latency of every other request.

| Scenario | Result | Error replies | Worst across a window (ns) | Worst of the others (ns) |
|---|---|---|---|---|
| l2-reset-rx | pass | 26 | 45,636 | 1,632 |
| l2-reset-tx | pass | 144 | 46,370 | 1,349 |
| l2-reset-core | pass | 76 | 45,704 | 1,131 |
| l2-reset-sram-a | pass | 2 | 1,334 | 1,251 |
| l2-reset-sram-b | pass | 2 | 1,300 | 1,217 |
| l2-reset-regs | pass | 0 | | 1,069 |
| flow-reset-rx | pass | 15 | 45,053 | 1,071 |
| flow-reset-tx | pass | 99 | 46,783 | 1,288 |
| flow-reset-core | pass | 46 | 46,120 | 1,072 |
| l2-sram-a-hold | pass | 1 | 1,960 | 1,294 |
| l2-sram-b-hold | fail: its required case, an error reply for a request in flight, was not reached | 0 | 1,960 | 1,376 |
| l2-lane-one | pass | 41 | 25,510 | 1,127 |
| l2-lane-all | pass | 41 | 25,427 | 1,127 |
| l2-crc-burst-request | pass | 40 | 25,493 | 1,144 |
| l2-crc-burst-reply | pass | 144 | 31,327 | 1,319 |
| l2-treset-after-ack | pass | 130 | 26,464 | 1,314 |
| l2-treset-before-ack | pass | 144 | 26,493 | 1,402 |
| l2-retrain-reuse | pass | 10 | 25,135 | 1,052 |
| l2-double-retrain | pass | 19 | 49,477 | 1,394 |
| l2-core-reset-mid-insert | pass | 84 | 26,193 | 1,143 |
| l2-sram-reset-mid-insert | pass | 4 | 1,377 | 1,210 |
| l2-ack-late-treset | pass | 131 | 26,473 | 1,364 |

A request in flight across a retrain waits 25 to 49 us, because each retrain recalibrates every lane's input delay before lock. During the 2.03 us SRAM holds the engine sent 168 replies (82.7 per us), against 62 (30.5 per us) on the design before the permission followed the open SRAM alone.

l2-sram-b-hold ran at 120.00 M/s with every reply matching the model, and it fails only because no request in flight was answered with an error, so no read was aborted at SRAM B. Why no read was left in SRAM B's queue when its abort began was not traced. The scenario's fixed reset time does not ensure one, and it stays in the list as a failing test until its stimulus does.

## Flow image, SRAM holds and the booking check

`make -k -j3 TB_JOBS=3 sim-resets` on commit 6b191d3 ran 31 scenarios: the 22 above, with l2-sram-b-hold now started at `wide150`, and nine new ones on the flow image (SRAM A and B reset through CONTROL, register port, SRAM A and B held 2 us under Zipfian keys, lane lock lost on one lane and on all, eight bad frames in a row in each direction). 30 pass, and flow-crc-burst-reply fails as listed in `tests/cases/resets.known`. Grants are the bank fetches that the testbench counts, one per grant. The last column is the fewest free entries of each SRAM request FIFO seen at a push.

| Scenario | Result | Grants | Error replies | Worst across a window (ns) | Worst of the others (ns) | Free entries A / B |
|---|---|---|---|---|---|---|
| l2-reset-rx | pass | 4,689 | 26 | 45,469 | 1,131 | 29 / 30 |
| l2-reset-tx | pass | 4,671 | 144 | 46,304 | 1,382 | 29 / 29 |
| l2-reset-core | pass | 4,669 | 76 | 45,937 | 1,182 | 30 / 29 |
| l2-reset-sram-a | pass | 4,677 | 2 | 1,334 | 1,251 | 28 / 24 |
| l2-reset-sram-b | pass | 4,683 | 2 | 1,300 | 1,217 | 26 / 26 |
| l2-reset-regs | pass | 4,675 | 0 |  | 1,069 | 29 / 29 |
| flow-reset-rx | pass | 2,948 | 15 | 45,469 | 1,071 | 30 / 30 |
| flow-reset-tx | pass | 2,936 | 99 | 47,033 | 1,288 | 30 / 30 |
| flow-reset-core | pass | 2,912 | 46 | 46,187 | 1,072 | 30 / 30 |
| flow-reset-sram-a | pass | 2,937 | 1 | 1,051 | 1,052 | 30 / 29 |
| flow-reset-sram-b | pass | 2,937 | 1 | 1,051 | 1,052 | 29 / 30 |
| flow-reset-regs | pass | 2,942 | 0 |  | 1,052 | 30 / 30 |
| l2-sram-a-hold | pass | 4,763 | 1 | 1,960 | 1,294 | 26 / 20 |
| l2-sram-b-hold | pass | 4,752 | 2 | 1,960 | 1,377 | 16 / 28 |
| flow-sram-a-hold | pass | 2,986 | 3 | 1,127 | 1,044 | 30 / 29 |
| flow-sram-b-hold | pass | 2,975 | 2 | 1,127 | 1,044 | 29 / 30 |
| l2-lane-one | pass | 4,800 | 41 | 25,493 | 1,127 | 30 / 30 |
| l2-lane-all | pass | 4,798 | 41 | 25,410 | 1,127 | 30 / 30 |
| l2-crc-burst-request | pass | 4,800 | 40 | 25,526 | 1,127 | 30 / 30 |
| l2-crc-burst-reply | pass | 4,799 | 144 | 31,477 | 1,319 | 30 / 30 |
| flow-lane-one | pass | 2,999 | 25 | 25,394 | 1,060 | 30 / 30 |
| flow-lane-all | pass | 3,000 | 25 | 25,294 | 1,060 | 30 / 30 |
| flow-crc-burst-request | pass | 3,000 | 25 | 25,393 | 1,060 | 30 / 30 |
| flow-crc-burst-reply | known failure | 3,000 | 119 | 31,160 | 5,826 | 30 / 30 |
| l2-treset-after-ack | pass | 4,790 | 130 | 26,464 | 1,331 | 30 / 30 |
| l2-treset-before-ack | pass | 4,797 | 144 | 26,676 | 1,419 | 30 / 30 |
| l2-retrain-reuse | pass | 4,790 | 10 | 25,135 | 1,052 | 30 / 30 |
| l2-double-retrain | pass | 2,873 | 19 | 49,793 | 1,560 | 30 / 30 |
| l2-core-reset-mid-insert | pass | 4,363 | 84 | 26,127 | 1,143 | 29 / 29 |
| l2-sram-reset-mid-insert | pass | 4,378 | 4 | 1,377 | 1,210 | 27 / 19 |
| l2-ack-late-treset | pass | 4,799 | 131 | 26,556 | 1,314 | 30 / 30 |

### Time

The whole target took 106 s of wall time with `-j3`, the scenarios' generation (about 15 s) included, on a machine that other runs held at a load of 13 to 17. Run apart after generation, the 22 earlier scenarios took 70 s and the nine new ones 25 s, so the flow scenarios add about 25 s to `make test`. Row 6 of `tests/cases/mutants.csv` adds a copy of the tree, its lint, a testbench build and the smoke scenario to `make mutants`, which took 8 min 41 s for its six rows on commit 6b191d3 (6 passed, 0 failed), so about 1.5 minutes. With CI at 10 minutes (commit 4ec6632) both stay well inside 20 minutes. `.ci/run` itself was not run.

### SRAM B held in reset

A lookup in flight at an SRAM reset is answered with an error in two ways. The route answers a lookup that finds no place, and the port returns with the error flag every item still queued or in its read stages when the abort starts, about six core cycles after `sram_open` falls. At 120 M/s offered, a fetch cycle carries 1.6 lookups on average, and the route gives a cycle's first lookup to SRAM A whenever both have equal room. SRAM B therefore drains faster than it fills, and at frame 150 nothing was queued in it at the abort, while none of the nine grant cycles in flight carried more than the two lookups that SRAM A could place alone. A scratch copy with monitor lines showed it:

```
38046667 probe route: closing 10 open_seen 11 owes 00 takes 11 count 0 ... single 0
38060000 probe route: closing 00 open_seen 01 owes 00 takes 01 count 2 write 0 capacity 2 excess 0000
38113333 probe port le_tb.dut.u_shell.u_sram_b: closed, pair_valid 0 head_valid 0
```

The design behaves as the specification requires, so the scenario was at fault. Moving the reset to the ten frames from 100 to 200 in steps of 10, other than 150, reached the case in 9 of 10 runs for SRAM B (1 or 2 error replies) and in 10 of 10 for SRAM A (1 to 3), so a fixed time reaches it only by chance. The new mode `wide<k>` forces the reset in the first fetch cycle with three or four lookups after request frame k. The port's reset asserts at once and the route sees the close about three cycles later, before those lookups reach it six cycles after their fetch, so one SRAM takes only two of them and at least one is answered with an error. The check is unchanged.

| Scenario | Reset at | Error replies in flight | Result |
|---|---|---|---|
| l2-sram-b-hold | frame150 | 0 | fail, case not reached |
| l2-sram-b-hold | wide150 (fetch cycle at 39,500 ns) | 2 | pass |
| flow-sram-a-hold | frame150 | 0 | fail, case not reached |
| flow-sram-a-hold | wide100 | 3 | pass |
| flow-sram-b-hold | frame150 | 0 | fail, case not reached |
| flow-sram-b-hold | wide100 | 2 | pass |

l2-sram-a-hold keeps `frame150` and still reaches its case with a single error reply, by chance.

### Reservation window

Every cycle that may grant books one pair entry in each usable SRAM request FIFO from G through G + 11, because a grant pushes at G + 10 and the room is assumed to show a push within two cycles. The booking keeps the FIFO from overflowing, and a push into a full FIFO is dropped without notice, so its lookups are never answered. The mutant of row 6 (`WINDOW = PUSH_LAG + ROOM_LAG - 2`) books G through G + 10 only. The port's room shows a push one cycle after it, so the shortened window still never overfills a FIFO, and no traffic within the specification makes it fail. Only an SRAM that stops serving while the picker keeps granting into it brings a FIFO to its last entry. A scratch copy stopped SRAM A's issue for 1 us during a 2 us reset of SRAM B under one hot key at 120 M/s, where every fetch carries a pair into SRAM A:

| Copy | Room seen by the route | Fewest free entries at a push | Pushes dropped | Result |
|---|---|---|---|---|
| design | as built | 1 | 0 | pass |
| row 6 mutant | as built | 1 | 0 | pass |
| design | registered once more | 1 | 0 | pass |
| row 6 mutant | registered once more | 0 | 1 and 2 (two stop times) | 2 lookups never answered, watchdog |

The testbench therefore compares the route's own count of bookings with the span G to G + 11 every core cycle, which any run shows, and separately fails on a push into a full request FIFO. `make mutants` caught row 6 in the smoke scenario:

```
2366667 ps error: booking: the route counts 11 bookings of SRAM A, where cycles G to G + 11 give 12
mutant 6 (literal-plus-one at rtl/core/le_route.sv:44): caught by make --no-print-directory BUILD=.../mutant-6/build sim-smoke
```

With the route's room test made to ignore its bookings in a scratch copy, the same hot-key run failed on the full FIFO check, while the count check passed:

```
39286667 ps error: booking: a push into the full request FIFO of SRAM A was dropped
```

### flow-crc-burst-reply

The scenario discards reply frames 60 to 67 as received. After four of them the host drops its receive lock and retrains, so the other four listed frames are the first four data frames after the retrain. The exchange came at 61,334 ns and the device sent frames 60 to 67 by 62,584 ns. The host discarded 60 to 63 as listed and 64 to 67 as out of sequence, and sent no nak, because it naks each expected frame number once and had already nak'd frame 60 before the retrain. The device resent from frame 60 only after its replay timeout of 512 cycles:

```
61334167 probe tx: exchange
62299792 probe host host link: data frame seq 64 expected 60
65692500 probe tx: replay timeout
65933125 probe host host link: data frame seq 60 expected 60
```

The window ends at the first frame the host receives after the retrain (61,075 ns), and the 25 requests the host sent from 61,108 ns were answered after 5,327 to 5,826 ns. l2-crc-burst-reply stalls the same way (first reply after its window at 65,918 ns) and passes only because its host has all 144 tags outstanding when the window ends. Whether the host should nak again in a new epoch, or the device resend at the exchange, is a rule of the link protocol and was not changed.

### Failed and unchecked

- `make tb-icarus` does not compile at this commit or at its parent, because Icarus 13 rejects the `'{default: '0}` initializer of `le_lutram` (`rtl/common/le_lutram.sv:37: syntax error`). With that initializer replaced by a loop in a scratch copy, the smoke scenario passed in Icarus with the booking check (8,581 cycles checked). No `wide<k>` run was made in Icarus.
- The booking check reads the route's internal count, so it is tied to that implementation, and it only shows the margin, not an overflow.
- The testbench's documentation does not yet describe `wide<k>` or the booking check.

## Reply repair and the R21 and R23 framer fixes (commit c4ed098)

`make -k -j4 sim-ci sim-resets` on the tree of commit c4ed098, with the testbench rebuilt from it: 43 scenarios passed, with no failure and no make error, and every planted fault of the testbench failed as it must. This includes the 11 CI scenarios, the five transmit-reset note scenarios and both reply-burst scenarios. flow-crc-burst-reply, listed as a known failure until then, now passes, with a worst latency of 27,710 ns across its retrain (l2-crc-burst-reply: 27,893 ns). The same set passed once before on the reply repair alone (commit 1a263c6). It is not certain whether that testbench build already held the framer fixes, because they were written while it compiled. l2-long-retrains and the release set were not run.
