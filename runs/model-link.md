# Link protocol model

The model is `model/murphi/link.m`, checked with rumur 2025.02.02 by `model/murphi/run.sh build/murphi` (the `make model` target). Every verifier was compiled with `cc -O2 -mcx16` and run with rumur's default thread count on a 15-core machine that other jobs were loading (load average about 40), so the times below are only a guide.

## Result

| Check | Size | States | Time | Result |
|---|---|---|---|---|
| `link` | 1 tag, window 2 of 3, wires 2 deep, queue 2, 1 retrain, 1 fault | 15,756,270 | 74 s | no error, every cover hit |
| `link_retrains` | as `link`, 2 retrains, no fault | 7,097,250 | 27 s | no error, every cover hit |
| `link_tags` | 2 tags, window 1 of 2, wires 1 deep, 1 retrain, no fault | 2,599,711 | 15 s | no error; the tag-reuse cover is out of reach with a window of one |

The whole script, with both models and their seeded bugs, took 5 min 57 s, most of it compiling the twelve verifiers. Other runs of the same `link` check took between 57 s and 132 s, and one run beside three other rumur jobs passed the 200 s limit it was given, so the 300 s limit leaves about a factor of two over the slowest run made alone.

## Counterexamples and the rules they decided

**Transmit reset clears the map** (`link_map_cleared_by_transmit_reset`, 3,454 states). The host sends a request and the device accepts it. An idle reply header acknowledges the request frame, so the host drops it from its replay buffer. A transmit reset then empties the transmit FIFO and, in this copy, the tag map. When the retrain ends no error reply is owed, and nothing holds the request any more:

```
Rule "host sends a request", t: tag_t_0 fired.
Rule "device receives a request frame", room: true fired.
Rule "receive state crosses to the transmit side" fired.
Rule "transmit side takes a queue entry" fired.
Rule "transmit side takes a queue entry" fired.
Rule "transmit side sends idle" fired.
Rule "host receives a reply frame" fired.
Rule "transmit reset" fired.
	invariant "every outstanding request has a custodian" failed
```

Rule: the tag map, the sequence numbers and the replay buffer are cleared only at configuration.

**Sequence numbers restart when a direction locks** (`link_sequence_restarts_at_lock`, 13,801 states). The device accepts request frame 0, and a transmit reset starts a retrain before the acknowledgement reaches the host. Both ends restart at zero, the host resends its unacknowledged frame as number 0, and the device accepts the same request a second time (`tag set twice in the map`). This is the same rule as above, and the interface's sentence that sequence numbers start at zero when a direction locks must be read as "after configuration".

**Tags set before the acknowledgement of their frame** (`link_set_before_clear`, 2,113 states). After a retrain the host's first frame carries a new request. With its tag queued ahead of the frame's acknowledgement, the tag enters the map before the exchange, so the exchange owes it an error while its real reply is still coming (`error owed for a tag with a current request`). The same order also lets an acknowledgement clear a tag the host has just reused. Rule: the receive side queues a frame's acknowledgement ahead of its tags, in the one ordered FIFO, and the transmit side applies them in that order.

**Epoch wraps onto a live request** (`link_epoch_wraps`, 3,631 states, model epoch of one bit). A request stays in the core through two retrains, its epoch matches again, and it is framed as a hit (`hit of an older epoch after a retrain`). Before this hold existed the model itself failed the same way through the receive-to-transmit queue: with two retrains back to back, an acknowledgement of epoch 0 still in the queue was taken as the exchange of the new epoch 0 (`ack outside the reply window`). Rule: the epoch must never return to a value that a request in the core or an entry in the receive-to-transmit queue still carries. The model holds the end of a retrain until that is true. With four epoch bits and the drain rule the core holds at most two epochs, so in the RTL this needs no extra logic.

## Other runs that decided the model's size

| Configuration | States | Outcome |
|---|---|---|
| 2 tags, window 2 of 3, wires 2 deep, queue 3, 2 retrains, 1 fault | over 77,000,000 | cut at 300 s |
| 2 tags, no fault or retrain, wires 2 deep, no acknowledgement lag | 5,248,053 | 41 s, but the liveness proof ran at a few hundred states per second and was dropped |
| 1 tag, no acknowledgement lag, 2 retrains, 1 fault | 3,776,076 | 11 s, but the cover for a tag reused before its frame is acknowledged was never hit |
| 1 tag, free-running acknowledgement copy, 2 retrains, 1 fault | over 24,000,000 | cut at 300 s |
| 2 tags, window 2 of 3, wires 1 deep, 1 retrain | over 46,000,000 | cut at 400 s |
| 2 tags, window 2 of 3, wires 1 deep, 1 fault | over 25,000,000 | cut at 300 s |

The reply header's acknowledgement now lags the receive side by at most one frame, which makes the tag-reuse case reachable at a sixth of the cost of a free-running copy.

Two more seeded bugs were tried and are not in the script. A window equal to the modulus (3 of 3) was not caught in 300 s, because one tag can never fill a window of three. Removing the drain rule was not caught either (12,626,208 states, no error), because the model's hold at the end of a retrain already keeps the one-bit epoch from wrapping. The drain rule stays for the RTL, where it is what keeps at most two epochs in the core.

## The runner's own failures

Each way in which `run.sh` must fail was seen once, on copies of the model folder: rumur missing from the path (`FAIL missing tool rumur`), a model rumur cannot read (`rumur did not translate the model`), a time limit of 5 s (`no result within 5 s`), a renamed constant (`link_retrains.m has no single constant FAULTS`), a bank model carrying the pairing bug checked as a pass (`FAIL bank: lookup compared against another version of its bucket`), a seeded bug whose patch was already applied (`the patch does not apply`), and a seeded bug replaced by a harmless edit (`expected "lookup compared against another version of its bucket", got "nothing"`). Each of these runs ended with exit status 1.

## Not checked

Liveness is not checked: rumur's liveness proof was far too slow at these sizes. Progress is covered by deadlock detection and by the invariant that every outstanding request has a custodian, which does not exclude a livelock in which a custodian holds a request forever. Two tags were checked only with a window of one and without faults. Frames of an older epoch arriving after a retrain are an error in the model, not a case it handles, and the way both ends agree on the new epoch is taken as given.

# model-link-repair: reply repair in the link model

The model now follows the reply repair rule of the specification. The host takes a good reply frame of the current epoch one to W - 1 ahead of the expected number (one ahead at the model's window of two), records the number and keeps the frame's tags back until its cumulative acknowledgement passes the frame. It sets `nak` for a discarded reply frame or one taken ahead, once per expected number and epoch, and again while a gap stays open. On `nak` the transmit side resends its oldest unacknowledged frame once, ahead of other frames, and a later acknowledgement cancels a repair not yet sent. After a retrain the host discards the exchange's error reply for a tag it kept back, and it forgets its recorded numbers. Request frames are still rewound. A nak that finds the ordered queue full now travels with the next acknowledgement queued instead of being lost, as the receive side's pending acknowledgement register does.

New checks: a reply frame taken ahead is the device's frame at that number, no acknowledgement covers a reply frame the host has not taken in order, a duplicate reply frame is told by its number, a tag kept back is still in the map, and the device's replay timeout is never needed for a reply loss that the host has answered with a nak. Six covers were added, and a new configuration `link_gaps` puts a gap and a retrain together.

## Result

`model/murphi/run.sh` with three threads, rumur 2025.02.02 and cc 12.4.0, on a 15-core machine with a load average of 12 to 18 from other jobs. The whole script took 15 min 28 s. "Before" is the model of commit 5b36040, run by the same script on the same machine just before.

| Check | Size | States before | States after | Time after | Result |
|---|---|---|---|---|---|
| `link` | 1 tag, window 2 of 4, wires 2 deep, 1 retrain, 1 fault | 5,677,888 (37 s) | 3,677,584 | 26 s | pass |
| `link_retrains` | as `link`, 2 retrains, no fault | 2,026,700 (13 s) | 1,107,456 | 7 s | pass |
| `link_tags` | 2 tags, window 1 of 2, wires 1 deep, 1 retrain, no fault | 1,008,062 (8 s) | 520,954 | 4 s | pass |
| `link_naks` | 2 tags, window 2 of 4, wires 1 deep, no retrain, 1 fault | 16,534,880 (151 s) | 10,829,624 | 101 s | pass |
| `link_gaps` | as `link_naks` with 1 retrain, at most 3 requests | none | 12,228,732 | 134 s | pass |

```
PASS link_naks: 10829624 states in 101 s, out of reach: error reply reaches the host;exchange owes an error;framer drops a stale reply;second reply discarded after a retrain
PASS link_gaps: 12228732 states in 134 s
```

With one tag no frame is ever taken ahead of a gap, so the four new covers that need one are out of reach in the first three runs, as the request direction's frame after a lost one already was. `link_naks` reaches every new cover but the discarded second reply, which needs a retrain, and `link_gaps` hits every cover. The one-frame repair resends less than the rewind did, so the state spaces shrank.

## Size of link_gaps

| Scratch configuration | States | Outcome |
|---|---|---|
| 2 tags, window 2, 1 retrain, 1 fault, no request limit | over 31,800,000 | cut at 300 s |
| as above, faults on the reply wire only | 44,937,890 | no error, 458 s |
| as above, no retrain of the request direction either | 41,231,870 | no error, 435 s |
| faults on the reply wire only, at most 4 requests | 16,191,296 | no error, 154 s |
| faults on the reply wire only, at most 3 requests | 6,779,496 | no error, 64 s |

The committed configuration keeps faults on both wires and limits the host to three requests, which is enough for two requests, a gap between their replies, a retrain, and a third request that reuses a tag after the error replies. A constant `REQUEST_LIMIT` was added for it, zero meaning no limit in the other runs.

## Seeded bugs

All five new bugs are caught, as are the seven earlier ones. The patch for a sequence restarting at lock was rebuilt, because the end of a retrain now also resets the host's recorded numbers.

| Bug | Configuration | Message | States |
|---|---|---|---|
| `link_no_ahead_nak`: no nak for a frame taken ahead | `link_naks` | the device timed out on a loss that the host had seen | 12,474 |
| `link_repair_not_oldest`: the repair resends the newest frame | `link_naks` | the device timed out on a loss that the host had seen | 101,521 |
| `link_tag_reused_ahead_of_gap`: a tag answered ahead is free at once | `link_naks` | tag set twice in the map | 118,269 |
| `link_second_reply_taken`: no error reply is expected for a kept tag | `link_gaps` | second reply for one request | 1,098,779 |
| `link_ahead_kept_across_retrain`: recorded numbers survive the epoch change | `link_gaps` | ack outside the window | 2,769,945 |

The wrong repair is found in 15 steps, of which the last eleven are below. Reply frame 0, with tag 1's reply, is corrupted, and the host discards it and sets nak. It takes frame 1, with tag 0's reply, ahead of the gap. The nak's repair resends frame 1, which the host already holds, and with nothing left to send only the device's timeout can fill the gap:

```
Rule "transmit side frames a reply", t: tag_t_1 fired.
Rule "frame lost or corrupted", w: REPLIES, i: 0, drop: false fired.
Rule "host receives a reply frame" fired.
Rule "host sends a request", t: tag_t_0 fired.
Rule "device receives a request frame", room: true fired.
Rule "transmit side frames a reply", t: tag_t_0 fired.
Rule "host receives a reply frame" fired.
Rule "transmit side takes a queue entry" fired.
Rule "transmit side repairs its oldest frame" fired.
Rule "host receives a reply frame" fired.
Rule "transmit side timeout" fired.
	the device timed out on a loss that the host had seen
```

In `link_second_reply_taken` tag 1's frame is dropped, tag 0's frame is taken ahead, and a retrain of the request direction follows. The exchange owes both tags an error reply, and the host takes tag 0's as a reply although it already has one. With the recorded numbers kept across the epoch change, the host takes the exchange's first frame, moves its acknowledgement over the old recorded number and acknowledges a frame that the device has not sent yet.

## The host's nak for a duplicate reply frame

The specification has the host set nak for every discarded reply frame, and the model does so. The testbench host sets none for a reply frame behind the expected one. A scratch copy with the testbench host's rule kept every check:

| Check | States, specification's rule | States, testbench host's rule |
|---|---|---|
| `link_naks` | 10,829,624 | 4,075,898 (39 s) |
| `link_gaps` | 12,228,732 | 6,022,067 (62 s) |

In that copy the cover for a repeated nak is never hit. With one fault the first nak always brings the repair, so a repeat is needed only when a nak for a duplicate has used up the nak of the expected number before the loss.

## Not checked

- The transmit framer resends the run of frames that the nak's gap field names (header bits 7:5), from the oldest unacknowledged one, while the specification has it resend the oldest frame alone, and the model follows the specification. At a window of two a gap is one frame long, so the model cannot tell the two rules apart, and repairs of longer runs, with new frames interleaved after the first, are not checked.
- A second gap behind the first, and more than one frame taken ahead, need a window of three or more and were not reached.
- Whether naks for duplicate reply frames start a loop of repairs that costs reply rate, as the request direction's rule did before run `link-naks`, is a rate question the model cannot answer.
- The repeated nak is modelled as a rule taken only while both wires are empty and no nak or repair is on its way, for the host's 96 word cycles against a repair's round trip. The device's replay timeout waits for the same, and the model allows it while the host keeps a gap, although the repeated nak would restart the replay timer first.
- `link_gaps` is bounded at three requests, and a gap with a retrain under unbounded traffic did not finish in the time limit.
- Liveness is still not checked.
