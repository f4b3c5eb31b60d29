# Review of the bank queues and head stores

The review read `le_bank_queue`, `le_bank_queue_head`, `le_dispatch` (input stage, tails, quarter registers, admission), `le_dispatch_grant`, `le_picker` and its LUT and select cells against the specification and the interface document, with the token register of `le_core`, the advance rule of `le_unpack` and `le_hash_lane`, and the fetch side of `le_bank`. The RTL is that of commit 06217b2, which this review does not change. Every run below was made on that RTL, with the testbench and scenario changes of this branch.

## Cases

The commonest operation runs as the specification says. A lane hands a request over in c, the stage holds it in c + 1, the head store registers it and writes its tag RAM in c + 2 while `written` tells the picker, the picker may grant it in c + 3, the entry store writes it at the end of c + 3 and the pop command reads it in c + 4, and the fetch is in c + 5. Two lookups of one bucket from both lanes take `stage_pair` as the second entry's flag, and a partner a cycle later takes `first_flag` from the tail compare, so either pair is fetched together and compared with one bucket read.

The other cases worked:

| Case | What was checked |
|---|---|
| full queue | the admission count is the accepted entries less the pops of two cycles before, at most 14 for room of two, so a head store holds at most 16 after its writes and an entry store never writes the place it reads |
| per-bank limit | one fetch a bank a cycle, consecutive grants, oldest first, and the mixed scenario below |
| outstanding limit | 144 requests against 256 places, with one bank holding 16 and the rest waiting upstream |
| token | waits with `enq_ready` low, needs one place, never sets or takes the flag, enters only lane 0 with the lanes stopped, fetched five or more cycles after its take |
| core reset | every pointer, count, flag, stamp, pop command and fetch register is reset, so no fetch follows a grant made before the reset |
| two-entry stall rule | a queue popped in the current cycle is judged up to one cycle's pops (two entries with a pair) fuller, and one hot bucket at two a cycle is judged at 10 |
| adjacent pops | head + 1 to head + 4 in the tag RAM cover a pop after a pair, and the entry store registers its read address at each pop command |
| wrap | positions 15 and 0 read from parts 1 and 0, the tag addresses wrap with the pointer, and stamps wrap modulo 4,096 (R24) |

No case lost, repeated, reordered or tore an entry, overflowed, deadlocked or fell below the specification's rates.

## Finding R24

The stamp width and its bound were given only in a comment, and the unit testbench passed with a narrower stamp:

| Stamp | Testbench before | Testbench with the wide-stamp phase |
|---|---|---|
| 6 bits | fails (idle 4,015, age 14) | not run |
| 8 bits | passes, seed 1, 50,000 cycles | fails (age 432, idle 378, width 1) |
| 12 bits | passes | passes, entries up to 196 write cycles apart |

The new phase fills banks 0 to 13 from lane 0 with allow low, then feeds banks 14 and 15 under `single`. Its first error with the 8-bit stamp:

```
error at cycle 301 (age): bank 14 granted (accepted 282) while bank 0 waits (accepted 56)
```

The specification now gives the stamp's width, its compare and the bound of 1,280 write cycles. The RTL comment gives 1,536, which is looser and also within 2,048. `run.sh mutants` with the 8-bit stamp as row 23 reports `mutants: 24 passed, 0 failed`, every earlier row caught as before. The unit testbench passes seeds 1 to 6 at 30,000 cycles at KEY_W 60 (the seeds and length of `make dispatch-unit`, run with two jobs instead of its three), seeds 1 to 4 at KEY_W 104, and seeds 11 to 40 at 200,000 cycles at KEY_W 60 before the phase was added.

## Scenarios

| Scenario | Rate (M/s) | Latency max / p99 (ns) | Stalled cycles | `check.py` |
|---|---|---|---|---|
| l2-hot2-mixed (200,000 lookups, 72 of 120 M/s in one bank) | 120.01 | 1,474 / 1,300 | 1,410 | PASS |
| l2-hot2-core-beyond (core reset at frame 150) | 54.82 over the run, 73.9 after the retrain | 27,490 across the window | 77 | PASS |
| two keys of one bank at 120 M/s offered, 30,000 lookups, not kept | 75.00 | 1,956 / 1,956 | 47 | PASS |

The first two are now in `tests/cases/release.list` and `tests/cases/resets.list`, made with the new `--hot-share` option of `model/gen.py`, which leaves every earlier scenario's files unchanged (all digests of the three lists match). Each was run once on a copy of the RTL with a planted fault and failed. l2-hot2-mixed failed with the entry store taking both lanes' entries on lane 0's write bit (`reply for tag 0, which has no request outstanding`), which l2-hot2-core-beyond does not catch, because its frames never give lane 1 an entry without lane 0. l2-hot2-core-beyond failed with the admission count kept through the core reset:

```
%Error: le_dispatch.sv:255: Assertion failed in le_tb.dut.u_core.u_dispatch.room[6]: admission counts 10 in queue 6, which holds 0 and popped 0 and 0
```
 A probe bound into the dispatch for the third run counted, over 35,409 cycles:

```
probe: cycles 35409 stalled 47 lanes empty with ready 17363 allow low 14 busiest bank fetches 30000 peak queue 11
```

The hot bank fetched in every cycle of the traffic with at most 11 entries in its head store, so its queue never filled and the lanes hardly stalled. The wait of about 0.9 us above the unloaded latency was therefore spent outside the bank queues. Where it was spent was not found.

## Other runs

`make -j2 TB_JOBS=2 sim-ci` passed in 4 min 7 s: the CI and empty-table scenarios of both images and the testbench's self-test. `pytest` on `model/` passed (208 tests). The full release set and the rest of the reset set were not run.

## Not checked

- The route, the response merge, the bank's match logic, the update engine beyond its token requests and the link were not read.
- No formal check of the queues was made, and the planted faults ran at KEY_W 60 on seed 1 only.
- No synthesis or place and route was run, so the added specification text changes no timing figure.
