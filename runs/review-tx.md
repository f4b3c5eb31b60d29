# review-tx: review of the transmit fabric, the outstanding-tag map and the note queue's crossing

The review read `le_link_tx_fabric.sv`, `le_link_tx_framer.sv`, `le_link_tx.sv`, `le_link_tx_phy.sv` and `le_link_tag_map.sv`, the note path of `le_link_rx_framer.sv` and `le_link_rx_fabric.sv`, the LUT RAM branch and reset exchange of `le_async_fifo.sv`, `le_lutram.sv` and the reset requests of `le_clocks.sv`, against the link sections of the specification and the link and host contract of the interface document. The RTL was that of commit 06217b2. Simulations ran in Verilator 5.046 on a shared machine, at most two jobs at a time.

The cases worked by reading were a request frame accepted, its tags set, its replies packed, acknowledged and cleared; a tag reused in the frame that carries its acknowledgement; the note queue nearly full (the receive framer's room margins of 3 and 10 notes are exact for its registered room and its registered write); notes taken during a retrain and held through a transmit reset; the crossing's pointers at the wrap; the replay window and the tag lists full; a `nak` in training, while the exchange is due, in the exchange's own acknowledgement and at a timeout; and the map's four ports in one word. Only the first case below was a fault.

## R34: an acknowledgement taken as a retrain starts

`note_q_current` compares a note with `epoch` in the cycle it is taken. When `retrain_start` falls in that cycle, the epoch steps at its end, and in the compare cycle `exchange_due` is already set and `ack_epoch` already holds the new epoch. An acknowledgement of the epoch being left then becomes the new epoch's exchange, and `exchange_due` is cleared. This happens whether the old epoch had had its exchange or was still waiting for it, which is R21's take cycle, missed by R21's fix because it samples the epoch a cycle after the take. Notes of the old epoch reach the framer for several cycles after framing stops (the note queue and the receive side's epoch synchronizer), so any acknowledgement waiting as framing stops can meet the case. A transmit reset cannot, because no note is taken during `rst`.

The fix makes a note taken in the cycle of `retrain_start` not current (`rtl/shell/le_link_tx_framer.sv`, the assignment of `note_q_current` and its two comment lines, commit 64addba).

A trace from the first form of the stress test (seed 3, `+busy`, `+watch=462`) before the fix:

```
watch 462: cycle 7226: placed in frame 57 status 1 epoch 2
watch: cycle 7234: retrain start, epoch 2
watch: cycle 7236: exchange
cycle 7236: exchange wait ended at epoch 3 by an acknowledgement of epoch 2
watch: cycle 7305: retrain start, epoch 3
watch: cycle 7352: exchange
watch 462: cycle 7400: placed in frame 58 status 3 epoch 4
framer_stress: cycle 7416: frame 58 answers tag 462, which is not outstanding
```

The exchange at 7236 renumbered the window from an older acknowledgement than the host's, so the acknowledgement of frame 57 never cleared tag 462, and the exchange of epoch 4 answered it a second time.

| Test | 06217b2 | 64addba and later |
|---|---|---|
| `run_exchange.sh +take` | fail: 8 tags never answered, 2 exchange waits ended by an older epoch | pass |
| `+stress +seed=2 +busy +loss=30` | fail: tag 285 set twice (map assertion) | pass |
| `+stress +seed=2 +busy +loss=30 +lag=40` | fail: an exchange wait ended by an older epoch | pass |
| first form of `+stress`, seeds 1 to 6 in three settings | 10 of 18 fail: replies for tags not outstanding, tags never answered, a tag set twice | 18 of 18 pass |
| `make sim-resets` (43 scenarios) | pass | pass |

The top-level scenarios do not reach the case, because none times a retrain to a note's take.

## Tests added

`tb/unit/link/tb_framer_exchange.sv` takes three new cases, all in `make link-exchange`.

- `+take` starts a retrain in the cycle an acknowledgement is taken, once after the epoch's exchange and once while it is due, with four tags queued behind it, each of which must be answered once.
- `+stress` is a host at the level of notes. It sends request frames of up to 11 tags, the core answers them in their frame's epoch, the host takes every reply frame that leaves whole, holds frames ahead of a gap, names gaps in its `nak`, reuses tags once acknowledged, and forgets held frames at an epoch change. Retrains, core resets (replies dropped, then a retrain) and transmit resets of 3 to 5 cycles come 0 to 7 cycles after a framer event (a TAGS or ACK take, an acknowledgement's apply, an exchange, an error reply's take, a repair's start, a new frame, the training). Every tag must be answered exactly once, none may wait 40,000 cycles, R21's exchange check must hold and the map must be empty at the end.
- `+error_time` owes 144 tags spread over all 32 rows and requires their error replies within 144 + 32 cycles of the first.

The two stress runs of `make link-exchange` catch the framer with R23's fix removed (replies for tags not outstanding), with a taken note dropped by the reset (a tag set twice) and with R34's fix removed. They do not catch R21's fix removed, which `run_exchange.sh` without options does. On the head, 200 further stress runs (seeds 100 to 139 in five settings) passed, and 117 runs of earlier forms of the test, the 18 of the table among them, passed on the fix, with up to 5 % lost frames, acknowledgements in every 60th header and the replay window full for up to 91,778 of 320,000 cycles.

```
framer_take: 2 acknowledgements taken as a retrain started, 0 exchange waits ended by an older epoch, 0 tags not answered once
framer_stress: seed 2: 147101 replies taken, 19627 of them errors, 11679 whole data frames, 1524 lost, 867 repairs, 129 retrains (62 by a core reset), 117 transmit resets
framer_stress: 28526 cycles with the replay window or the tag lists full, 125 reset cycles holding a taken note, 2 acknowledgements taken as a retrain started
framer_error_time: 144 error replies placed, the last 173 cycles after the first, limit 176
```

## Owed error replies

The specification took the error replies' time from the frame rate, 144 tags in 7 frames (1.2 us). The owed output gives one tag a cycle and one more cycle per row, so 144 tags over all 32 rows take up to 176 cycles (1.5 us), and `+error_time` measured 173. With `+error_limit=140` it fails. The specification now gives 1.5 us and 183 ns per 22 tags more. The retrain bound of about 50 us is unchanged.

## Weaknesses left as they are

- The map inverts a word by reading and writing the same LUT RAM word, often in consecutive cycles, which passes the RAM's write clock to read data arc. nextpnr has no such arc, and the hold check adds only its minimum, so no check sees its maximum. It was not measured.
- The async FIFO's reset exchange needs both clocks, and tx_clk stops at its CLKDIVF while the transmit reset request is held. A core reset held entirely inside a transmit reset would clear the reply queue's write pointer unseen by its read side. One CONTROL write releases all its requests on one edge and two writes are at least 1.16 us apart against a 320 ns hold, so no way to reach this was found. It was not simulated.
- A NAK note taken as a retrain starts sets `nak` after the retrain has cleared it, which can cost the host one more rewind in the new epoch. It was not tested.

## Not covered

No synthesis or place and route was run, so the fix's effect on tx_clk (155.6 to 156.3 MHz out of context before it, run `link-repair`) is not known. The stress host works at the level of notes, without the receive framer, the note queue or the request direction, and with the clock running through a transmit reset. Latency was not checked, only that every reply comes within 40,000 cycles. The repair rules beyond what the stress host exercises, the receive framer outside its note path, the counters, the transmit gearing's reset and the link protocol model were not reviewed. `make test`, `make mutants`, the async FIFO testbench and the Icarus runs were not run. `make tagmap-unit` was run as its script with two jobs (seeds 1 to 4, all pass), `make lint` and the link unit testbench (seeds 1 and 2) passed on the fix.
