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
