# SRAM access counters after the traffic, register port unit testbench

With the register port copying all 16 core counter words (commit 61c9da6), both Verilator runs of the register port's unit testbench failed the SRAM counter reads after its random traffic, each one or two events short, while both Icarus runs passed. The design was not at fault. The testbench drove the end of its traffic with a race that Verilator resolves differently from Icarus.

## Cause

The traffic process drives random events with nonblocking assignments at every rising `sram_clk` edge. The scenario stopped it at a falling edge and then cleared the events with `@(posedge sram_clk) sram_read <= '0` from its initial block. Verilator 5.046 applies a nonblocking assignment that follows an event control in an initial block at once, before the clocked logic of that edge samples it (verilator issue 5210). The counters' input registers therefore took the zeros on the very edge that should have sampled the last traffic cycle, whose events the expected count already held.

This was seen with a monitor added to a copy of the testbench, which summed the events on the ports and the counters' input registers (`read_seen`, `write_seen`) at every falling edge and reported any edge at which the registers differed from the events of the cycle before. On the L2 image it reported the stop as the only difference during the traffic, with both writes of the last cycle lost:

```
363637.422 MISMATCH seen r=00 w=00, driven last cycle r=00 w=11, now r=00 w=00, traffic 0
snap_req at sram edge, count 2001 1942 3970  expected 2001 1942 3972
FAIL at 371982.3 ns: SRAM writes after the traffic: read 00000f82 from 3a, expected 00000f84
```

The counters held exactly what their input registers had seen. The directed burst earlier in the test showed the same immediate update on each of its five steps, which cost nothing there because the whole burst moved by one edge. The same monitor on commit 0284d63 reported no difference at the stop, because the last traffic cycle there carried no events in either image, so the race was already present and did not fail.

## Fix

The scenario now changes the SRAM events only at falling edges, with blocking assignments, so every simulator samples them on the next rising edge. After a stop the last events stay on the ports for the rising edge that follows and are cleared at the next falling edge. The single stop was replaced by twelve, after 1 to 12 cycles of traffic each, with a SNAPSHOT and the three SRAM counter reads after each. The twelve stops fall at mgmt_clk phases from 0.1 to 17.4 ns, and the last traffic cycle held events in 9 of them (L2).

| Run | Before (61c9da6) | After |
|---|---|---|
| regs_verilator_l2 | 391 passed, 1 failed | 491 passed, 0 failed |
| regs_verilator_flow | 387 passed, 2 failed | 488 passed, 0 failed |
| regs_icarus_l2 | 392 passed, 0 failed | 491 passed, 0 failed |
| regs_icarus_flow | 389 passed, 0 failed | 488 passed, 0 failed |
| `run.sh` | 8 passed, 2 failed | 10 passed, 0 failed |

With the old clearing put back into the new sweep, both Verilator images fail at every one of the twelve stops (33 and 35 failed reads of 36), the shortfall growing from stop to stop. A planted fault that drops an SRAM A read in the cycle of a snapshot, added to `run.sh mutants`, is caught by the first stop (`read 000007ce from 38, expected 000007d1`).

## Not checked

The SRAM counter values of a snapshot taken while the traffic runs are checked only for staying put during the copy and through the totals after the next stop, not against an exact count. The last-word bound of the specification's counter copy (edge 39) was derived and not measured on the full design. In the unit testbench, whose link stand-in answers within four cycles, a probe in a copy of the testbench saw the last word written at edge 37 after each of the 16 SNAPSHOT writes whose core stand-in answered in one cycle.
