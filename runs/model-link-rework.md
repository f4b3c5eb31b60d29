# model-link-rework: link model on the reworked reply repair

The link model now follows the reworked repair of the transmit framer. The host names an open gap in every request header with the gap field, ignores repeated reply frames, and closes a gap opened by a discarded frame at a newer frame or at an idle frame carrying the expected number. The receive side queues a header only when its acknowledgement, nak or gap changes or after `NAK_AGAIN`, and a newer header replaces a waiting note whole. The transmit side repairs a named run back to back, skips the frames before its last run's next frame while the hold lasts, shortens or ends a run when an acknowledgement passes its next frame, and ends it when that frame is no longer outstanding, at a timeout, at the exchange and at a retrain. The device's nak stays set until the next accept and the host rewinds once per acknowledgement and epoch.

The hold has no length in the model. It ends in a step of its own, allowed once the last repair has reached the host or been lost and every request header sent before then has been applied, which is the bound that the specification argues for `REPAIR_HOLD`. Two checks were added (no frame that the host took from a repair is repaired again before the hold ends, and a run's next frame stays inside the window), the device's loss check now counts a timeout as a miss when the transmit side applied the host's present gap after the hold and sent no repair of the expected frame, and four covers were added. A new configuration `link_rework` has three tags, a window of three and two faults on reply frames.

## Result

`model/murphi/run.sh` with three threads, rumur 2025.02.02 and cc 12.4.0, on a 15-core machine with a load average of 5 to 18 from other jobs. The whole script, bank model included, took 15 min 43 s and ended with `all model checks passed`. "Before" is run `model-link-repair` on the first repair version, on the same machine under a similar load.

| Check | Size | States before | States after | Time after | Result |
|---|---|---|---|---|---|
| `link` | 1 tag, window 2 of 4, wires 2 deep, 1 retrain, 1 fault | 3,677,584 | 2,534,838 | 23 s | pass |
| `link_retrains` | as `link`, 2 retrains, no fault | 1,107,456 | 262,528 | 2 s | pass |
| `link_tags` | 2 tags, window 1 of 2, wires 1 deep, 1 retrain, no fault | 520,954 | 116,303 | 1 s | pass |
| `link_naks` | 2 tags, window 2 of 4, wires 1 deep, no retrain, 1 fault | 10,829,624 | 5,973,388 | 65 s | pass |
| `link_gaps` | as `link_naks` with 1 retrain, at most 3 requests | 12,228,732 | 7,636,146 | 90 s | pass |
| `link_rework` | 3 tags, window 3 of 6, wires 1 deep, no retrain, 2 faults on reply frames, at most 3 requests, no acknowledgement lag | none | 3,318,582 | 48 s | pass |

```
PASS link_gaps: 7636146 states in 90 s, out of reach: repair run of two frames;lost repair repaired again;run shortened by an acknowledgement
PASS link_rework: 3318582 states in 48 s, out of reach: error reply reaches the host;exchange owes an error;framer drops a stale reply;second reply discarded after a retrain;tag reused before its frame is acknowledged;run shortened by an acknowledgement
```

Every one of the sixteen seeded link bugs is caught with its expected message, four of them new.

The state spaces shrank because the host no longer sets nak for a repeated reply frame, so without a fault no repair is ever sent. For the same reason `link_retrains` and `link_tags` now reach none of the repair covers. `link_rework` reaches a run of two frames, a repair suppressed by the hold and a lost repair repaired again. No configuration reaches a run shortened by an acknowledgement. An acknowledgement without nak comes from a host whose gap is closed, and that host has taken every frame up to the held frame that ended the named run, so the acknowledgement covers the whole run and ends it. A nak whose acknowledgement passes the run's next frame takes the nak branch and starts a new run from its own gap field.

No check failed on the design. Three counterexamples during the work were faults of the model and were fixed there: the device's sticky nak went out with an acknowledgement still lagging behind the accept it followed (the RTL's NAK note carries both), a loss the device had seen was still counted after its nak had rewound the host and the resent frame was lost too, and a nak applied before its frame was sent was taken as having named the gap.

## Size of link_rework

| Scratch configuration | States | Outcome |
|---|---|---|
| 3 tags, window 3, 2 faults on both wires, acknowledgement lag | over 17,600,000 | cut at 300 s |
| as above, faults on reply frames only | over 19,500,000 | cut at 300 s |
| as above, faults on reply data frames only | 17,378,178 | no error, 265 s |
| faults on reply data frames only, no acknowledgement lag | 2,473,562 | no error, 41 s |
| 2 tags, window 3, 2 faults on reply frames, acknowledgement lag | 14,647,952 | no error, 200 s, no run of two |
| 4 tags, window 4 of 8, 4 requests, faults on reply data frames, no lag | over 13,250,000 | cut at 300 s |

The first two rows and the row with two tags were run on an earlier draft that handed the waiting note to the queue in a step of its own, which the committed model does at once while the queue has room. The committed configuration keeps faults on idle reply frames, which open a gap with nothing held, and drops the acknowledgement lag, which only delays the device's acknowledgement of requests. Constants `REQUEST_FAULTS`, `IDLE_FAULTS` and `ACK_LAG` were added for it, each 1 in the other runs.

## Seeded bugs

| Bug | Configuration | Message | States |
|---|---|---|---|
| `link_map_cleared_by_transmit_reset` | `link` | invariant "every outstanding request has a custodian" failed | 3,215 |
| `link_set_before_clear` | `link` | error owed for a tag with a current request | 2,236 |
| `link_epoch_wraps` | `link_retrains` | hit of an older epoch after a retrain | 3,009 |
| `link_sequence_restarts_at_lock` | `link` | tag set twice in the map | 10,233 |
| `link_no_gap_nak` | `link_naks` | the host timed out on a loss that the device had seen | 240 |
| `link_duplicate_spends_nak` | `link_naks` | the host timed out on a loss that the device had seen | 3,709 |
| `link_modulus_below_twice_window` | `link_naks` | frame number taken for a duplicate wrongly | 46 |
| `link_no_ahead_nak`: no nak while a frame is held | `link_naks` | the device timed out on a loss that the host had seen | 9,525 |
| `link_repair_not_oldest`: a run starts at the newest frame | `link_naks` | the device timed out on a loss that the host had seen | 98,371 |
| `link_tag_reused_ahead_of_gap` | `link_naks` | tag set twice in the map | 55,318 |
| `link_second_reply_taken` | `link_gaps` | second reply for one request | 539,366 |
| `link_ahead_kept_across_retrain` | `link_gaps` | ack outside the window | 1,375,882 |
| `link_run_left_behind`: an acknowledgement past the run leaves its next frame behind | `link_naks` | invariant "the run's next frame lies in the window" failed | 197,691 |
| `link_resume_ignores_hold`: a run resumes at the last run's next frame after the hold | `link_rework` | the device timed out on a loss that the host had seen | 286,955 |
| `link_hold_ignored`: no named frame is skipped within the hold | `link_rework` | frame repaired again after the host took its repair | 135,186 |
| `link_repeat_taken_again`: the host takes a frame it holds again | `link_rework` | second reply for one request | 66,518 |

The four new bugs were also the first failures seen of the two new checks and of the reworked device loss check. Without the skip of the hold, a corrupted idle frame opens a gap, two request headers name frame 0, the second queued again after `NAK_AGAIN`, frame 0 is lost and repaired, and the second header, sent before the host took the repair, has it repaired again:

```
Rule "transmit side frames a reply", t: tag_t_1 fired.
Rule "transmit side takes a queue entry" fired.
Rule "transmit side takes a queue entry" fired.
Rule "frame lost or corrupted", w: REPLIES, i: 0, drop: true fired.
Rule "transmit side repairs a frame" fired.
Rule "host receives a reply frame" fired.
Rule "transmit side takes a queue entry" fired.
Rule "transmit side repairs a frame" fired.
	frame repaired again after the host took its repair
```

With the run resuming at its last next frame after the hold, frame 0 is corrupted, named and repaired, the repair is lost, and the host's next nak, applied after the hold, is skipped as already repaired:

```
Rule "transmit side repairs a frame" fired.
Rule "frame lost or corrupted", w: REPLIES, i: 0, drop: true fired.
Rule "host sends a request", t: tag_t_2 fired.
Rule "device receives a request frame", room: true fired.
Rule "repair hold ends" fired.
Rule "transmit side takes a queue entry" fired.
Rule "transmit side timeout" fired.
	the device timed out on a loss that the host had seen
```

The patches of the twelve earlier bugs were rebuilt on the new model. The duplicate that spends the nak needs a flag of its own in its patch, as the model keeps one flag for the nak given and sent.

## Not checked

- A second gap behind the first and runs longer than two frames need a window of four, which did not finish, so the gap field's limit of 8 frames is not reached.
- `link_rework` has no retrain, no faults on the request wire and no acknowledgement lag, so a run interrupted by a retrain is checked only at a window of two.
- The hold and `NAK_AGAIN` have no length. A hold shorter than the round trip is outside the model, and a hold that restarted at every suppressed nak could not be told from the correct one.
- Whether the hold, `NAK_AGAIN` and the nak in every header cost reply rate is not a question the model answers.
- Liveness is still not checked.
