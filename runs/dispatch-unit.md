# Dispatch unit testbench on the grant block

The unit testbench drives `le_dispatch` at its ports and checks it against a model of the 16 queues by the rules of the specification's dispatch sections, not against a grant vector worked out in advance, so any tie between heads of equal age may go either way. The design is the grant block of commit 6df4fd3, and every run below was made at commit faa6de6, which merges it. The testbench runs in Verilator 5.046 only, because Icarus does not take its unpacked structures. A build takes about 25 s with three jobs and the C++ compiled at -O0 (the default -Os had taken 200 s on the smaller design before the grant block), and 100,000 cycles run in 12 to 16 s.

The model takes the timing from the specification: an entry accepted in cycle c can be granted from c + 3, a grant in G shows on the fetch outputs in G + 2, and enq_ready counts the pops of grants up to two cycles back. The head and entry store checks read the design's simulation signals (`head_count`, `head_read_ptr`, `head_write_ptr`, `entry_count`, `entry_read_ptr`, `entry_write_ptr`, `entry_margin`).

## Checks

| Check | Fails when | Seen failing on mutant |
|---|---|---|
| width | more than two fetches in a cycle | 0, 1, 2, 10 |
| allow | a fetch granted in a cycle with allow low | 14 |
| single | two fetches granted in a cycle with single high | 12, 14, 18 |
| early | a fetch of a head that was not eligible at its grant | 3, 8, 14, 19 |
| idle | fewer grants than eligible heads, up to the cycle's limit of 0, 1 or 2 | 0, 1, 18, 19 |
| age | a head granted while an older eligible head waits | 0, 1, 10 |
| pair | fetch_pair differs from the rule: head and successor both eligible lookups of one bucket | 3, 4 |
| order | a fetched entry's metadata or key differs from its bank's oldest entry | 11, 15, 16, 20 |
| once | an entry neither fetched nor dropped by a reset, or a queue not empty after the drain | 0, 19 |
| reset | a fetch shown for a grant made before or during a reset | 22 |
| depth | more than 16 entries written and not granted in one queue | 6, 7, 21 |
| admission | enq_ready differs from room for two in every queue and no token waiting, or stall is not its inverse | 6, 7, 9 |
| token | tok_ready differs from room for one in the waiting token's queue, or both readies high | 7, 9, 21 |
| store | an entry store's count or pointers differ from its head store's a cycle earlier (zero after a reset) | 13, 17 |
| margin | an entry store reads a place in the cycle of its write or earlier, by its pointers or at its RAM ports | 15, 19 |
| hot drain | 16 lookups of one bucket, queued with allow low, not drained in 8 paired fetches | 5, 14 |
| hot stall | one hot bucket alone at two lookups per cycle stalls the lanes | 9 |
| corner | a corner count is zero at the end | a run of 1,500 cycles (6 corners not reached) |

A run with the latency parameters set wrong fails as well (seed 1, 20,000 cycles): FETCH_LAT 1 on admission, allow, idle, pair, single and token, FETCH_LAT 3 with ADMIT_LAG 3 on allow, early, idle, pair and single, and ADMIT_LAG 3 alone on admission and token.

## Seeds

Seeds 1 to 8 at KEY_W 60 and 104, 100,000 cycles each, pass with no failed check. The corner counts of seed 1 at KEY_W 60 and the range over all 16 runs:

| Corner | Seed 1 | Range |
|---|---|---|
| entry into an empty queue granted at the earliest cycle | 7,463 | 6,962 to 11,737 |
| bank granted in consecutive cycles | 59,055 | 47,066 to 59,055 |
| pair with the partner accepted a cycle after the head | 7,308 | 4,862 to 8,269 |
| token between lookups of one bucket | 680 | 440 to 934 |
| queue holding 16 entries (cycles) | 1,286 | 1,286 to 2,837 |
| enq_ready low (cycles) | 9,149 | 9,149 to 16,006 |
| token held by a full queue (cycles) | 103 | 103 to 874 |
| reset with entries queued | 16 | 12 to 23 |
| single cutting a grant (cycles) | 12,927 | 10,071 to 22,517 |
| allow low with a head waiting (cycles) | 13,175 | 11,024 to 17,468 |
| two grants (cycles) | 11,434 | 11,285 to 17,210 |
| entry read by the pop command a cycle after its write | 62,672 | 42,447 to 64,140 |

```
hot bucket drain: 16 queued, 16 lookups in 8 fetches
accepted 137515 (tokens 2849), fetches 92532, pairs 44804, resets 16 dropping 179 entries
cycles of one hot bucket at full rate without a stall 6617
```

## Mutants

`run.sh mutants` first runs the unchanged design, then plants each fault in a copy and runs seed 1 for 50,000 cycles at KEY_W 60. The design's own assertions do not stop a run, so the summary lists every check that failed. All 23 are caught (`mutants: 23 passed, 0 failed`, 13 minutes).

| Mutant | Fault | Checks that failed |
|---|---|---|
| 0 | stamp comparison reversed | age, idle, once, width |
| 1 | a queue without a head counted as older | age, idle, width |
| 2 | two older heads in the bank's own quarter allowed by the grant tree | width |
| 3 | pair granted without its successor present | age, early, idle, margin, order, pair, store, width |
| 4 | same-bucket flag without the tail's lookup test | pair |
| 5 | head store advancing without the grant enable | age, corner, hot drain, idle, once, pair, store, width |
| 6 | admission room one place larger | admission, age, depth, idle, margin, order, pair, store |
| 7 | enq_ready ignoring a waiting token | admission, age, depth, idle, margin, once, order, pair, store, token |
| 8 | grant block fed from the arrival instead of the stage | age, early, idle, margin, order, pair, store, width |
| 9 | admission counting a pair as one pop | admission, corner, hot stall, token |
| 10 | stamp advanced by the bank's own stage bits | age, idle, once, width |
| 11 | entry store taking both lanes' entries on lane 0's write bit | order |
| 12 | single ignored by the grant enable | single |
| 13 | quarter stage register taking the arrivals a cycle early | corner, order, store |
| 14 | pop command without the grant enable | age, allow, early, hot drain, idle, margin, order, pair, single, store, width |
| 15 | entry store read address ignoring pairs | margin, order |
| 16 | quarter key register taking the lanes' keys a cycle early | order |
| 17 | head store read pointer ignoring pairs | age, idle, pair, store |
| 18 | single inverted | idle, single |
| 19 | head shown to the picker a cycle before its write | age, early, idle, margin, once, order, width |
| 20 | fetch halves swapped | order |
| 21 | tok_ready without room | admission, age, depth, idle, margin, order, pair, store, token |
| 22 | entry store's fetch register not reset | reset |

Rows 0 to 11 are the earlier faults on their lines as they now stand. Rows 5, 6, 8, 9 and 10 had to be aimed again, because the head block's allow, the admission's fetch input and the stage's connection moved into the grant block.

## Not checked

- The order of two heads with equal stamps is not checked, because the specification does not give it.
- Mutant 2 is caught by the width check alone, 67 times in 50,000 cycles, and mutant 22 by the reset check alone, 7 times.
- The hot stall check counts a cycle only after the other banks have been empty for 50 cycles, because with single high a backlog in other banks holds the hot bank behind older heads.
- The store check compares counts and pointers, not the stored entries. The entries themselves are compared at the fetch outputs.
