# review-sram: independent review of the SRAM ports

The SRAM ports of commit 06217b2 (`le_sram_port`, `le_sram_pins`, `le_sram_counters`) were read against the specification and the interface document, together with the route and the response merge where they meet the ports, the testbench's SRAM model and the primitive models of `sim/`. The cases worked were a lookup's read and a mirrored write, the idle cycle between a read and a write with the output enables, a write behind reads in flight, the abort and its end, an SRAM reset held for 2 us with the replayed write, the first access after the release, a core reset during an abort, ECC correction and an uncorrectable word, the return FIFO's room and accesses back to back at the full rate. Where reading left a doubt, the port's unit testbench or a top-level scenario was run.

No wrong, lost or duplicated result, bus contention, write left on one mirror, transfer taken in reset, deadlock or overflow was found in the RTL, and the RTL is unchanged. The points below were found in the testbench and the documents.

## Findings

| Finding | Severity | Case | Change |
|---|---|---|---|
| Two reset items with overlapping windows are served under each other's numbers. Verilator 5.046 shares a task's variables that a process forked inside the task reads, so `pulse` released the second item's request and the first SRAM stayed in reset | testbench | `l2-sram-b-then-a`: `the sram_a reset did not release`, `command 0 did not complete`, `SRAM mirrors differ at 00001a54` | `arm`, `pulse` and `follow` hand copies to their forked processes; the case passes |
| A write in the cycle after a read is not reported by the SRAM model, which stops driving early instead, and the stand-in device issued such writes | testbench | a copy of the port without the idle cycle passed l2-sram-reset-mid-insert, l2-reset-sram-a, l2-core-reset-mid-insert and the CI case l2-zipf | the model reports the write; the stand-in waits a cycle behind a read |
| The port's unit testbench, the only check of contention, is outside `make test` | test | | it runs as `make sram-port-unit` in `make test`, with three new checks |
| One SRAM alone returns at most 75 M items/s, because the merge takes one return per SRAM per core cycle; the specification said pairs of one bucket could approach 120 M/s | document | one hot key at 120 M/s with SRAM B held for 4 us | specification corrected |
| The return FIFO fills to its last entry, where the specification spoke of room for two more items | document | unit testbench, least room 1 before a write | specification corrected |
| The request side closed up to 33 ns (2.5 core cycles) after the port's reset, where the specification said two core cycles | document | unit testbench | specification gives three |
| The SRAM counters seemed to be cleared by the SRAM domain's reset alone, not by a register port reset as the interface document says; found by reading | none | | a second reading found that their reset (`sram_rst` in `le_regs`) is the register port reset synchronized into sram_clk, so the finding does not hold |

With the testbench fixed, `l2-sram-b-then-a` shows the case it was written for: SRAM B is held in reset across an insert, the write goes to SRAM A alone, and SRAM A is reset at that write's push, so the write is aborted in A's queue and both SRAMs owe it. Each SRAM then made the write exactly once, the replay.

```
resets: writes returned with the error flag, SRAM A 1, SRAM B 0
sram: A 2549 reads 1 writes, B 1846 reads 1 writes
summary: 4800 replies, 106.865 M/s, latency max 2793 ns p99 2626 ns, result pass
```

The 2,793 ns are requests in flight while both SRAMs were closed, which the check exempts. No other reset scenario returned a write with the error flag, so this is the only top-level case in which a mirrored write is aborted before it reaches the part.

## Port unit testbench

The testbench `sim/test/tb_sram_port.sv` now also stops the consumer for 2 us, and once more across a port reset, and checks that the return FIFO is never written while full, that the part never sees a write in the cycle after a read, and that no item pushed before a reopen is served after an aborted one. Each check failed on a copy of the port with a planted fault.

| Planted fault | Caught by |
|---|---|
| return room taken one entry short (`return_room_q >= needed`) | `an item reached the return fifo while it was full` |
| no wait behind a read | `a write follows a read at the part with no idle cycle` |
| abort ended at the release, not at an empty queue | `tag 645 served behind an aborted item pushed before the same reopen` |

| Run | Result |
|---|---|
| `sram_port verilator`, seeds 1 and 2 | PASS, 16,416 and 18,142 items, 9,291 and 10,393 reads checked, 212 and 218 error returns |
| `sram_port icarus`, seed 1 | PASS, 17,655 items |
| least return FIFO room before a write | 1 entry in every run |
| latest close of the request side after a port reset | 33,333 ps, 2.5 core cycles |

The SRAM model's new check failed on the stand-in device before it waited behind a read, on a scenario of `tb/selftest.py` at 120 M/s with eight commands (`SRAM A: a write in the cycle after a read, whose data is still on the bus`), and passes after. Without it, the copy of the port with no idle cycle was caught at the top level only by the model check of a 40,000-lookup run with 16 commands (`lookup 33584 key 7f7b52429808f0e got error 0000000, model hit 1b16b93`).

## One SRAM in reset

`--variant l2 --seed 451 --dist hot1 --lookups 4800 --resets sram_b@frame150/4000`, replies per microsecond of the reply time:

| Time | Before | SRAM B in reset (39 to 41 us) | After |
|---|---|---|---|
| replies per us | 120 | 75 | 121 to 132 |

The worst latency was 1,960 ns, with the host at its outstanding limit.

## Sets

`make -j2 sim-ci` passes, with the four CI cases, the smoke case, both empty-table cases and every planted fault of the testbench caught. `make -j2 sim-resets` passes all 44 scenarios, the 43 before and `l2-sram-b-then-a`. The first access after each SRAM reset came 20.9 to 35.9 sram_clk cycles after the release. The port shows no room from its close until its abort has ended after the release, so nothing can be pushed in the cycle after the release, and the unit testbench's check of room shown under an abort passes.

## Not covered

The register port beyond the SRAM counters, the clock block, the pin constraints and the routed timing of the SRAM pins were not read, and no synthesis, place and route or netlist run was made. The flow image ran only in the two sets. The new scenario reaches its case through the timing of its forced reset, and only the printed count of writes returned with the error flag shows it, which no check reads. The SRAM counters' behaviour across a register port reset was not simulated, because the reset scenarios do not compare counters.
