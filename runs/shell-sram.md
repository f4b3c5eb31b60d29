# SRAM port in simulation

`sim/test/tb_sram_port.sv` drives one `le_sram_port` with the real `le_clocks` (PLL model included) against the testbench's SRAM model `tb/le_tb_sram.sv`, which checks setup and hold at the pins and returns garbage outside the read data window. The core side pushes random pairs of reads, probes, writes and pass items over 64 slots, pops at 60 % and then 100 % of cycles, and checks every return in order against the result words as the returns left them. It then resets the port alone four times in mid-traffic, twice back to back, and once more in the cycle the request side reopens after a reset, and resets the core alone four times. Run with `sim/test/run.sh sram_port verilator|icarus [seed]`; `sim/test/run.sh clocks` runs `tb_clocks.sv`, which checks the five clock periods, the capture phase, reset per domain and a 100 ppm slower reference.

The first runs failed in three ways, each fixed in the port:

1. The testbench pushed on the room seen at a clock edge, which does not yet count the pair written in the cycle before, so the request FIFO dropped pairs. The room of `le_async_fifo` is counted this way on every boundary queue, so the core must hold one pair back for a push in flight.
2. The request side closed two core cycles after the port reset, so requests were taken while the controller was already answering errors. The controller now starts its error answers only after it sees the close.
3. A new port reset between two sram_clk edges, just after the previous one ended, reopened the request side for a cycle under a running abort. Both sides now follow one registered copy of the reset, and a reset that comes back before the request side has reopened joins the previous one.

| Run | Result |
|---|---|
| `sram_port verilator`, seeds 1 to 7 | PASS, 16,968 to 18,287 items, 9,861 to 10,559 reads checked, 110 to 123 error returns, all in port resets |
| `sram_port icarus` | PASS |
| `clocks verilator`, `clocks icarus` | PASS, capture clock 7,708 ps after sram_clk, 120, 75, 50 and 240 MHz |
| throughput at full pop rate | 74.9 M items/s, the core's one return per cycle |

Each check was seen to fail on a planted fault, run on a copy of the sources:

| Fault | Caught by |
|---|---|
| capture phase 2 VCO cycles early (`CLKOS_CPHASE` 6) | read data mismatches, bus contention |
| no idle cycle between a read and a write | bus contention, read data mismatches |
| no error mark on aborted items | read data mismatches after port resets |
| core reset not clearing the items in flight | returns out of order after a core reset |
| pair position not cleared by a core reset | returns out of order after a core reset |
| abort entered on a stale close | request room shown while the controller is in reset (only with the reset placed in the reopening cycle, and only once the check looked at every change rather than at core_clk edges) |
| `CLKOS2_DIV` 10 | core_clk period 16,666 ps |
| `CLKFB_DIV` 36 on PLL S (VCO 900 MHz) | the PLL model's limit check: `VCO at 900.0 MHz is outside 400 to 800 MHz` |
| SRAM A port reset taken from the SRAM B request bit | wrong domains reset |

The models carry the speed grade 7 database's typical delays for the LVCMOS33 buffers (2,168 ps out, 1,005 ps in) and ODDRX1F (863 ps), so the capture window in simulation sits where it sits on the board. In Icarus the board reset must fall after time zero (the testbenches hold it unknown, then low from 1 ps), or the asynchronous reset synchronizers never see an edge and every domain stays unknown.

Not covered: the second SRAM port (identical), mirrored writes across both ports, which the core drives, and any check of the pin timing beyond the model's setup and hold.
