# SRAM port reset

Before this change an SRAM port in reset showed zero room, so the picker stopped granting for the whole reset. The route still pushed items already granted into the closed port, the port aborted whatever it found queued once it saw its own close, and the merge counted an aborted write's return as an acknowledgement. A short reset could end the abort with items still queued, so an item behind an aborted write could be served, and a missed write was never replayed.

The port now lowers `sram_open` within two core cycles of its reset and starts its abort five core cycles later, after the core's last push. The abort runs until the reset is released and the request FIFO is empty, and only then does `sram_open` rise. The route decides the replay in the cycle it sees the close, places nothing in a closed SRAM, books each usable SRAM on its own, raises `single` for the picker, and answers with status error every lookup that finds no place. A write's return counts only without the error flag and in its SRAM's current generation. The model figures are from commit 1c7bc28 and the others from the commit that adds this record, whose RTL differs from commit 69f095a only in the type of the generation field.

## Bank pipeline model

`make model` with three verifier threads, on a shared machine.

| Run | States | Time | Result |
|---|---|---|---|
| `bank` (run `model-bank`) | 4,240,938 | 45 s | pass |
| `bank` | 4,240,938 | 73 s | pass, the two covers of the second bank out of reach |
| `bank_pair` | 1,427,133 | 47 s | pass, every cover hit |

| Seeded bug | Caught as | States |
|---|---|---|
| `bank_no_cap` | lookup granted under the cap finds no place | 3,562 |
| `bank_no_route_answer` | invariant "every granted lookup is answered" failed | 82,271 |
| `bank_aborted_write_acked` | lookup reads another record than its fetch saw | 126,380 |
| `bank_sram_reset_seen_late` | lookup reads another record than its fetch saw | 70,085 |

The patch of `bank_sram_reset_seen_late` was regenerated, because the old one applied at the wrong place in the changed model and the verifier stopped on an undefined value. With a held reset the one-bank configuration of two keys and three results did not finish within 300 s (12.5 M states and growing), so `bank` keeps the instant reset of the earlier model, and the held reset runs in `bank_pair` with one key and two results. The run script now accepts several unreachable covers and was seen to fail on a list that leaves one out or names a reachable one.

## Core unit testbench

`tb/unit/core/run.sh l2` and `flow`. Each of 64 rounds inserts a new key under paired lookups and resets one SRAM at an offset of 16 to 47 cycles from the command, or zero to three cycles after the write token's handover in every fourth round, with the abort a cycle after the close. The rounds then look the key up and compare both SRAM memories.

| Figure | L2 | Flow |
|---|---|---|
| error replies accepted in the rounds | 298 | 201 |
| aborted writes | 14 | 10 |
| lookups answered at the route | 24 | 21 |
| cycles with an SRAM open and owing the write | 4 | 17 |
| rate with SRAM B held in reset | 0.986 per cycle, 74.0 M/s | 0.978 per cycle, 73.4 M/s |
| phases | 10 passed, 0 failed | 10 passed, 0 failed |

The rate matches one fetch per core cycle. The core reset phase now also resets the core 0 to 11 cycles after an insert's write token is fetched, and then looks the key up and compares both memories.

| Planted fault | Caught by |
|---|---|
| merge counts an aborted write | `an aborted write's return from sram 0 counted as an acknowledgement` |
| route takes no replay decision at the close | `round 28: the srams differ in 1 words`, `command 1 did not complete` |
| route pushes no answer for a lookup without a place | `1 requests without a reply` |
| route finds no lookup without a place | `lookup 1 of this cycle placed 0 times and failed 0 times` |
| route books an SRAM after its close | `lookup placed in sram 0, which is closed or owes a write` |
| lookups to an SRAM that owes the write | `lookup placed in sram 1, which is closed or owes a write` |
| stand-in picker ignores `single` | `3 items granted in one cycle under single` |
| no replay after a core reset (`replaying <= 1'b0`) | `tag 732: status 2 result 0000000, expected status 2 result c59664e` |

The dispatch of this tree does not take `single`, so the route also stops grants while any of its answer queues holds four or more lookups. At most GATHER_LAG + 2 more reach a queue after that, 13 of its 16 entries, and an elaboration check fails when the lag outgrows the depth. With the stand-in picker made to ignore `single` and `+cap_unchecked`, the L2 testbench passes with 262 lookups answered at the route, and with 295 when the rate phase sends pairs (1.293 replies per cycle with SRAM B in reset). Queues cut to two entries overflow (`failed lookup queue 3 overflows`), and the elaboration check reports them too shallow. Without the grant stop the same runs also pass, so the stop was not seen to matter in any run.

Two faults were not caught. A booking of an SRAM that owes the write only wastes an entry, because lookups are still kept from it. A merge that ignores the generation and looks only at the error flag passed, because a write served before the abort did reach the SRAM and no round makes its late return overlap a later write.

## Top-level runs

`make sim-ci` passes, and `make sim-resets` gives this.

```
reset of rx: FAIL, 251000000 ps error: testbench: no reply for 100 us with 12 requests outstanding
reset of tx: FAIL, 249000000 ps error: testbench: no reply for 100 us with 17 requests outstanding
reset of core: FAIL, 246000000 ps error: testbench: no reply for 100 us with 8 requests outstanding
reset of sram_a: pass
reset of sram_b: pass
```

The SRAM cases run at 12 M/s, where the queues are empty at the close, so nothing is aborted and their error replies (19 and 20) are the scenario's own faults. Two cases of 8,000 lookups at 120 M/s were generated for this record (`--seed 201 --dist uniform` and `--seed 202 --dist zipf`, `--updates 12 --focus 0.25`) and run with one SRAM reset each. The dispatch does not take `single` yet, so the route's cap check stops them unless `+cap_unchecked` is given. With it every run passes the model's check with three or four lookups answered at the route, at a worst latency of 1,368 ns. A copy of the tree with monitor lines in the port and the route was run on the zipf case with resets requested at twelve times from 13 to 43 us. The port closed and reopened each time, no queued item was left to abort, and no write was pending at any close, because the SPI host lands the CONTROL write late (at 84.2 us for every request from 25 us on).

## Failed and unchecked

The cap is checked only against the unit testbench's stand-in picker. The top-level runs need `+cap_unchecked` until the dispatch takes `single`. No run placed or routed the change, so its timing and the routed crossing check of the new synchronizer `u_port_done` are not known. The RTL inventory of the crossing check lists it. Synthesis and packing of both images pass. The four-state Icarus run was not tried.
