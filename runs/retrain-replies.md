# retrain-replies: the replies after a retrain on the mended RTL

The RTL of commit df6ce8e takes an owed error reply into the transmit framer only while the reply
queue offers nothing, and holds 128 notes in a block RAM where the note queue held 32 in LUT RAM.
The scenarios of run `retrain-latency` were run on it with the same testbench (commit d1e6610 and
its list), and `make link-exchange` with the framer testbench's new case `+interleave`.

## Scenarios

Worst latency of the requests that no reset or retrain window crossed, which include every request
sent after the return, with the limit of 2,000 ns.

| Scenario | Before (a8e4e1d) | After (df6ce8e) |
|---|---|---|
| l2-core-retrain-reply-pair | 2,119 ns, FAIL | 1,819 ns, PASS |
| l2-tx-retrain-reply-pair, 0 ppm and no skew | 1,952 ns | 1,718 ns |
| l2-tx-retrain-reply-pair, +100 ppm and 6,000 ps (listed) | 2,061 ns, FAIL | 1,777 ns, PASS |
| flow-core-retrain-reply-pair | 1,735 ns | 1,735 ns |
| flow-tx-retrain-reply-pair | 1,802 ns | 1,735 ns |
| l2-rx-retrain-backlog | 1,902 ns, one frame refused for room, FAIL | 1,139 ns, none refused, PASS |
| flow-rx-retrain-backlog | 1,068 ns | 1,068 ns |

Two further L2 cases from run `retrain-latency` were built with the same core reset and lost frames:
`l2-core-idle-reply-pair`, with nothing outstanding at the reset (the host holds lookup 600 on until
every reply is in), and `l2-core-pause-reply-pair`, with the host's default schedule. On the RTL of
a8e4e1d their nearest forms gave 2,210 ns, and 2,110 ns with one frame refused. On df6ce8e they give
1,652 ns and 1,727 ns, with no frame refused, and both were added to `tests/cases/resets.list`. The
earlier form of the first, with the host stopped before its CONTROL write, was not rebuilt.

The transmit scenario passed before the mend at 0 ppm on seeds 602 and 611 to 616 (1,952 to 1,985
ns) and at reset positions 40 and 70, and failed at +100 ppm with 6,000 ps of skew (2,061 ns) and at
-100 ppm with 3,000 ps and the reset at request frame 70 (2,034 ns), the latter 1,718 ns after it.
The listed scenario now takes the first of these. A lane-lock loss on every lane with the same two
lost reply frames after its retrain (`l2-lane-retrain-reply-pair`, added to the list) reached 1,593
ns before the mend and 1,360 ns after it.

Earlier scenarios run on the same build, all passing:

| Scenario | Worst (bounded) |
|---|---|
| l2-reply-crc-pair | 1,744 ns |
| l2-reply-crc-repair-lost | 1,743 ns |
| l2-request-first-reply-crc | 2,424 ns, bound 2,943 ns |
| l2-reset-rx, -tx, -core, flow-reset-rx, -core, l2-lane-all, l2-crc-burst-reply | pass |

The request frame lost with the first reply frame of its requests rose from 2,407 ns to 2,424 ns,
which is about the two `tx_clk` cycles that the note queue's output register adds to its crossing.

## Framer unit

`make link-exchange` passes all nine cases. In `+interleave` 144 tags spread over all 32 rows are
owed at an exchange while the core answers 120 M/s of live replies:

```
framer_owed_live: continuous: 144 error replies, the first 12 and the last 1437 cycles after the exchange (11.97 us)
framer_owed_live: continuous: at most 1 error replies ahead of a live reply (bound 5), 0 requests short of free tags
framer_owed_live: bursts: 144 error replies, the first 12 and the last 1297 cycles after the exchange (10.81 us)
framer_owed_live: bursts: at most 3 error replies ahead of a live reply (bound 5), 0 requests short of free tags
```

On the framer of a8e4e1d the same case fails, with 40 live replies behind up to 11 errors and 143
errors taken while the queue offered an entry. The link unit's planted fault `owed_errors_first`,
the earlier priority, is caught by `+interleave`.

## Not checked, or failed

- The link unit's planted fault `note_room_overstated` survived the deeper queue at a margin of
  20 and of 112 notes (`tb/unit/link/mutants.py`, run by hand): the unit testbench's traffic never
  holds more than a few notes in the queue.
- `make sim-ci`, `make sim-full` and the whole of `make sim-resets` ran later, in the full-size run.
