# Reset exchange model of the dual-clock queue

The model is `model/murphi/fifo.m`, written from the reset exchange and pointer clear equations of `rtl/common/le_async_fifo.sv` in its handshake form, which was not yet committed when the model was run. It was checked with rumur 2025.02.02 by `model/murphi/run.sh build/murphi` (the `make model` target, 3 threads, seeded bugs on one thread), compiled with `cc -O2 -mcx16`, on a shared 15-core machine. The whole script, with the link and bank models, took 15 min 19 s and ended with `all model checks passed`.

In that run `fifo_two_stage` and `fifo_deep` expected the cover of a flag passed on at the first edge to be out of reach. Rumur does not try liveness after an unhit cover, so their liveness went unchecked although both were reported as passing. The cover was removed, both runs now expect a clean pass, and the model's part of the script was run again on its own (5 min 1 s, `all model checks passed`). The table below is from that second run, in which liveness was proved in all four runs.

## Result

No violation was found in the exchange. Every check passes and every seeded bug is caught.

| Check | Size | States | Time | Result |
|---|---|---|---|---|
| `fifo` | depth 2, flag at edge 1 to 3 | 113,612 | 30 s | no error, liveness proved, every cover hit |
| `fifo_rounds` | as `fifo`, bound of 28 fair rounds | 394,255 | 50 s | no error, liveness proved, every cover hit |
| `fifo_two_stage` | depth 2, flag at edge 2 or 3 | 71,656 | 11 s | no error, liveness proved, every cover hit |
| `fifo_deep` | depth 4, flag at edge 2 or 3 | 558,160 | 86 s | no error, liveness proved, every cover hit |

```
PASS fifo: 113612 states in 30 s
PASS fifo_rounds: 394255 states in 50 s
PASS fifo_two_stage: 71656 states in 11 s
PASS fifo_deep: 558160 states in 86 s
PASS fifo_no_settle: caught "read side took a write pointer from before its clear" after 20118 states in 2 s
PASS fifo_request_at_once: caught "word from before a reset read after the exchange" after 629260 states in 82 s
all model checks passed
```

## Seeded bugs

| Copy | Caught as | States |
|---|---|---|
| `fifo_no_settle` | read side took a write pointer from before its clear | 20,118 |
| `fifo_request_at_once` | word from before a reset read after the exchange | 629,260 |
| `fifo_request_dropped_early` | word from before a reset read after the exchange | 123,530 |
| `fifo_clear_at_own_reset` | read side took a write pointer from before its clear | 11,286 |
| `fifo_request_held` | invariant "both sides open within the bound once resets stay low" failed | 808 |
| `fifo_write_ignores_room` | write over an unread word | 5,633 |
| `fifo_valid_without_compare` | read of an empty slot | 5,165 |

**No settle time** (`fifo_no_settle`). After a first exchange the write side opens, writes one word and its reset rises at the same edge. At its next edge it raises its request, the read side sees it at its first edge and answers at the next, and the write side sees the answer at its first edge, clears its pointer from 1 to 0 and drops the request one edge later. The read side's next edge samples the cleared pointer torn while the fall of the request passes both flag stages at once. The read side drops its answer, and without a settle time it opens and computes its valid flag from the torn copy. The trace needs flags that arrive at the first edge. With two or three edges per flag the answer register alone holds the side blocked long enough.

**Request raised at once** (`fifo_request_at_once`, the wait for the old answer removed). The read side resets while the write side's answer to the previous read request is still seen. It raises its request at once, takes the old answer for the new one, clears and drops the request, and the write side never sees the new request. The word the write side had written before the read reset is read after the read side opens again.

**Request dropped at the end of reset** (`fifo_request_dropped_early`). At power-up the write side's request falls with its reset, before the read side, still in its own reset, has answered. The write side opens and writes a word, and the read side reads it once its reset has fallen, although the word was written before that reset's last edge.

**Clear at own reset** (`fifo_clear_at_own_reset`). The requester clears its pointer at its reset edge instead of on the answer, and the other side takes a copy from before the clear.

**Request held** (`fifo_request_held`, never answered). Both sides stay blocked, and the bound of 28 rounds fails after 808 states.

**Write without room, valid without compare** (`fifo_write_ignores_room`, `fifo_valid_without_compare`). The write side writes while its room flag is clear, or the read side sets its valid flag whenever it is open, and the overflow check fails within 6,000 states.

## Runs that decided the model

| Change | Flag arrival | States | Outcome |
|---|---|---|---|
| settle of 2 edges | edge 1 to 3 | 104,888 | no error |
| settle of 1 edge | edge 1 to 3 | 20,186 | read side took a write pointer from before its clear |
| settle of 0 edges | edge 2 or 3 | 56,996 | no error |
| settle of 0 edges, no `answer` term in the blocked flag | edge 2 or 3 | 16,036 | read side took a write pointer from before its clear |
| no `answer` term in the blocked flag, settle of 3 | edge 1 to 3 | 113,612 | no error, the same states as the design |
| grace of 3 read edges after a write reset | edge 1 to 3 | 17,510 | word from before a reset read after the exchange |
| grace of 3 read edges | edge 2 or 3 | 14,270 | the same |
| bound of 27 rounds | edge 1 to 3 | 76,766 | bound invariant failed |
| bound of 28 rounds | edge 1 to 3 | 394,255 | no error |
| depth 4 | edge 1 to 3 | 839,348 | no error, 237 s with liveness, too close to the 300 s limit, so `fifo_deep` has two-stage timing |

The first model let flags through at the second or third edge only, as the two flops of `le_sync` do, and the seeded bug without a settle time was not caught (56,996 states, no error). The flags were then allowed to pass both stages at the first edge by default, which is the conservative reading of the synchronizer, and the seeded bug is caught there. The two-stage timing is kept as its own run. The settle and grace rows were run before the first-edge cover was removed, which changes no state count.

The pointer-clear check (a clear from a non-zero value while the other side is open) fired on no seeded bug, because in every one the settled-copy check fails first. It was seen to fail on a copy in which the requester stays open while its request is raised and the settled-copy check is turned into a cover (2,873 states). Rumur's liveness check fails on the held-request copy with its covers removed (`liveness property "both sides open again" violated`, 245 states), since unhit covers end the run before liveness is tried.

## Not checked

The block RAM branches' read and output registers, the data width, the Gray conversion and the reset synchronizers are not modelled. A torn pointer sample lasts one edge. The depth is two or four words against 16 in the design. The model was written from this worktree's uncommitted RTL, so a later change to the exchange needs the model updated by hand.
