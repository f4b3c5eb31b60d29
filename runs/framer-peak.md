# framer-peak: owed error replies beside a reply queue that never empties

Up to commit 616c5a7 the transmit framer took an owed error reply into its intake register only
in a cycle in which the reply queue offered nothing. Commit e867f0d also lets an error in ahead of
the queue's entry once the intake has taken nine of the queue's replies since the previous error.
The framer testbench was changed for the new rule before its diff was read: `+interleave` checks
the nine-reply rule at `error_take` instead of failing every error beside an offered entry, and
every live reply must leave in the order offered. The new case `+peak` owes the same 144 tags,
spread over all 32 rows, while the queue is kept eight entries deep for 2,000 cycles, first with
entries of two replies and then of one. It fails unless every owed tag is answered once, the last
error is placed within 1,492 cycles of the exchange (the map's copy of 32 cycles, 1,584 slots at 22
per 20 cycles, and one frame), and nine or ten live replies lie between consecutive errors.

On 616c5a7 `+peak` fails:

```
framer_owed_live: cycle 159: 11 live replies placed since the previous error with 144 errors owed
framer_owed_live: cycle 2506: pairs: 0 of 144 error replies placed within 1492 cycles of the exchange, the last after 2190
```

| Case | 616c5a7 | e867f0d |
|---|---|---|
| `+peak`, entries of two | fail, last error after 2,190 cycles | pass, last error 1,441 cycles after the exchange, 1,578 slots, 10 live replies between errors (120.0 M/s live) |
| `+peak`, entries of one | fail, last error after 2,180 cycles | pass, 1,440 cycles, 9 live replies between errors |
| `+interleave` | pass | pass, last error 1,432 (continuous) and 1,264 cycles (bursts), at most 1 and 3 errors ahead of a live reply |
| `make link-exchange`, ten cases | fails at `+peak` | pass |

The link unit's planted faults, run by hand with `tb/unit/link/mutants.py`, are all caught on the
merged tree: `owed_errors_first` (errors always ahead of the queue) and `owed_errors_after_three` by
`+interleave`, `owed_errors_idle_only` (the earlier rule) and `owed_errors_after_ten` by `+peak`.
The checks for a queue left empty and for replies out of order were seen to fail on testbench
faults planted by hand and not kept.

## Not checked

The `+peak` host keeps the queue full without the host's outstanding limit or the request link's
rate, which the top-level scenarios of run `retrain-backlog` supply. The slot bound keeps only six
slots of margin (1,578 of 1,584). The rule and order checks run in `+interleave` and `+peak` only,
not in `+stress`.
