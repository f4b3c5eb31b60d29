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
