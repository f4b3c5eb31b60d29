# fifo-stopped-clocks: the async FIFO with stopped clocks and resets

The unit testbench of `le_async_fifo` now reads the FIFO through its ports alone and stops either clock against resets of either side. Each word carries its own number. A read is an error when its word was never written, was delivered before or out of order, was written before a reset whose exchange had blocked the reader, or skips words that no reset dropped. A side whose reset is seen while the other clock is stopped must stay blocked until that clock restarts (`wr_full` high and `wr_room` 0, or `rd_valid` low). The write side must accept writes again within 64 cycles of the slower clock once both clocks run and neither reset is asserted, and at the end of a run every word taken since the last completed exchange must have been delivered.

A reset's exchange counts as complete for a write reset at the first write edge after it with `wr_full` low, and for a read reset at the first such edge after 64 cycles of the slower clock with both clocks running and neither reset asserted. A word written before a read reset is barred from the read edge after the one that sees the reset. A word written before a write reset is barred once the write reset's exchange is complete, or at once when the read clock was stopped as the write side saw its reset.

The new scenarios run on every storage branch with four seeds each. Each seed draws the write period from 6 to 14 ns, a ratio from 1:1 to 3:1, a random phase and a jitter of 0.5 % of the slower period on every half period. Odd seeds run the read clock faster and even seeds the write clock.

| Scenario | Case |
|---|---|
| `stopped` | one clock stopped with no reset, the other side drains or fills the queue |
| `read_reset` | read reset with words queued and the write clock stopped from before to after it |
| `write_reset` | write reset with words queued and the read clock stopped from before to after it |
| `both_resets` | both resets with one clock stopped at the reset and restarted after the other side's reset ends |
| `mid_exchange` | the other side's clock stops at a random cycle from a reset's assertion to 30 cycles after its release and restarts 1 to 300 cycles later |
| `random` | independent resets and stops of both sides for 100,000 write cycles |

## Results on the current FIFO

`make fifo` ran with `TB_JOBS=2` on the testbench of the commit that adds this record and stopped after the Verilator runs, as the FIFO fails. The Icarus runs were started by hand with the same script. Both ran beside another simulation job. The self-test and the Verilator runs took 29 s and the Icarus runs 90 s.

| Scenario | Verilator, seeds 1 to 4 | Icarus, seeds 1 to 4 |
|---|---|---|
| existing ratios (27 runs) | pass | pass |
| slow reader and writer | the FIFO's own check fires as before | the FIFO's own check fires as before |
| `stopped` | pass | pass |
| `read_reset` | fail, fail, fail, fail | fail, fail, fail, fail |
| `write_reset` | fail, fail, fail, fail | fail, fail, fail, fail |
| `both_resets` | fail, fail, fail, fail | fail, fail, fail, fail |
| `mid_exchange` | pass, fail, fail, fail | fail, fail, pass, fail |
| `random` | fail, fail, fail, fail | fail, fail, fail, fail |

Each row is the same on all three storage branches. The periods drawn were 9.3/7.3, 6.0/12.0, 12.7/4.3 and 7.9/11.4 ns (write/read) in Verilator and 12.1/9.9, 9.3/13.5, 6.5/3.9 and 11.8/22.2 ns in Icarus.

A read reset with the write clock stopped lets the reader clear its pointer against a stale write pointer, so it shows the queued words again and delivers them a second time (Verilator, LUT RAM, seed 2):

```
1687000 error: read side valid while its reset waits for the stopped write clock
1807000 error: read 16, written before a reset that had blocked the reader (words from 26 on)
2119000 error: read 10 again or out of order, expected 26
[4464000] %Error: le_async_fifo.sv:327: Assertion failed in tb_async_fifo.dut: cleared read pointer reached the write side before it was blocked
```

A write reset with the read clock stopped ends before the reader sees the hold flag. The write side opens on a stale read pointer with more room than the depth, and the reader later skips words (seed 3):

```
2679000 error: room 30 above the depth
2679000 error: write side open (full 0, room 30) while its reset waits for the stopped read clock
5985000 error: read 108, expected 78, and no reset dropped the words between
```

A clock stopping during the exchange also lets old words through (`mid_exchange`, seed 3):

```
52962000 error: read 1651 again or out of order, expected 1658
53022000 error: read 1652, written before a reset that had blocked the reader (words from 1659 on)
```

Runs failing each check, of the twelve of each scenario in Verilator:

| Check | `read_reset` | `write_reset` | `both_resets` | `mid_exchange` | `random` |
|---|---|---|---|---|---|
| read side valid while waiting | 12 | 0 | 12 | 0 | 12 |
| write side open while waiting | 0 | 12 | 12 | 0 | 12 |
| word from before a reset | 12 | 12 | 12 | 9 | 12 |
| repeated word | 12 | 5 | 12 | 7 | 12 |
| lost word | 0 | 12 | 0 | 0 | 12 |
| flags | 2 | 12 | 12 | 6 | 12 |
| FIFO's own `$error` | 12 | 12 | 0 | 9 | 12 |

Every flag error printed was a room above the depth, up to 31. The `mid_exchange` runs were not taken apart round by round, so it is not known which stopping points fail.

## Self-test

`async_fifo_ideal.sv` has the FIFO's ports and lets each side read the other's state without synchronizers. It passed every scenario of `run.sh` in both simulators with `FIFO=tb/unit/common/async_fifo_ideal.sv`, except the slow reader and writer, whose check expects the current FIFO's own message. Copies with one fault each must fail on the check named for them, and did in Icarus and in Verilator.

| Planted fault | Reported |
|---|---|
| read data offset by 1,000 | `unwritten word` |
| room one less than free | `flags` |
| full at 15 words | `one clock stopped` |
| read pointer does not advance | `repeated word` |
| read pointer advances by two | `lost word` |
| read reset does not empty the queue | `word from before a reset` |
| the same, and the reader ignores the write side's acknowledgement | `read side valid while waiting` |
| the writer ignores the read side's acknowledgement | `write side open while waiting` |
| the read side acknowledges only on a read | `liveness`, `end of run` |
| `$error` planted in the FIFO, scoreboard clean | `planted error` with `PASS tb_async_fifo` in the log |
| `read_reset` with no rounds | `scenario reached` |

## Not checked

The stand-in has no synchronizer delay, so the limits above were seen to hold only against a FIFO without crossing latency. For a reset while the read clock is stopped, the first read edge after the restart must already refuse old words, which a FIFO can meet only if the write side's reset reaches the read side's valid flag without a read clock edge. The checks on the FIFO's internal pointers were dropped with the move to the ports. The slow reader and writer runs still expect the current FIFO's own message and will fail on any FIFO that lacks it.
