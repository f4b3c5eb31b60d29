# Clock crossings in the routed shell

`flow/check_cdc.py` was first tried on a small design routed out of context and then on the whole shell, placed and routed at the top level with the stand-in core (`flow/shell.core_stub.sv`). The stand-in has no clock crossing of its own, and every crossing of the design is in the shell, so this run covers them all. The full top level with the real core was not checked, because no routed run of it with `--detailed-timing-report` exists yet.

All runs used nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA554, speed grade 7, seed 1.

## What the report contains

The report written with `--report` and `--detailed-timing-report` lists, per net, the driver and every timing endpoint with its capture clock and a minimum and maximum arrival from the launching clock edge, logic included. An endpoint reached from two launching clocks is listed twice, but the launching clock is named only once per net, from the first row. In the shell this left some crossings unlabelled and labelled same-domain paths as crossings.

| Source to destination | Endpoints by report labels | Endpoints by netlist trace |
|---|---|---|
| mgmt_clk to spi_sclk | 3 | 43 |
| mgmt_clk to rx_clk | 1 | 4 |
| core_clk to sram_clk | 29 | 211 |
| sram_clk to core_clk | 28 | 164 |
| spi_sclk to mgmt_clk | 803 | 650 |

The check therefore takes the launching domains from the netlist that nextpnr was given. It traces every flop, block RAM, LUT RAM and gearbox input back through LUTs and carry cells to its startpoints, and reads only the arrivals from the report. Where an endpoint has paths from its own domain too, the largest arrival of all rows is used.

The report has no rows at all for paths from a PLL lock output or from a LUT RAM write clock to its read data, because nextpnr has no timing arc for them. These are listed as untimed in the check, with the reason in the Clock crossings section of the specification.

## Small design

`python3 flow/check_cdc.py --self-test` synthesizes `tests/cases/cdc/le_cdc_example.sv` (a 16-entry LUT RAM FIFO from a 75 MHz clock to a 100 MHz one, a 512-entry block RAM FIFO back, and a 16-bit toggle handshake) and routes it with `--out-of-context`, the clocks set in `tests/cases/cdc/example_clocks.py`. The clean design passes with no fault. At 120 MHz the second clock reached only 112.9 MHz in the first run, so the example runs it at 100 MHz. Thirteen planted faults were each caught by their own message:

```
pass  pointer bit 10 ns late: crossing 'backward write pointer' exceeds its bound: 10.25 ns against 8.60 ns
pass  pointer bit missing from the report: crossing 'forward read pointer': 1 endpoints not in the routed timing (first u_forward.u_rd_ptr_sync.stage[0]_TRELLIS_FF_Q)
pass  handshake data 20 ns late: crossing 'word' exceeds its bound: 20.09 ns against 8.60 ns
pass  crossing left out of the inventory: unlisted crossing a_clk -> b_clk: held_TRELLIS_FF_Q -> taken_TRELLIS_FF_Q_15.DI (tests/cases/cdc/le_cdc_example.sv:61.3)
pass  logic in front of a synchronizer: logic in front of synchronizer in 'word toggle': u_toggle_sync.stage[0]_TRELLIS_FF_Q.DI is fed by 2 startpoints (held_TRELLIS_FF_Q, toggle_TRELLIS_FF_Q)
13 of 13 planted faults caught
```

The others are a report without the detailed section, an unparsed delay, a report cell missing from the netlist, a changed clock constraint, an unknown clock, an inventory row that matches nothing, a wrong pointer width and a synchronizer in the RTL that the inventory lacks. The first pointer fault was planted on the forward queue, whose source clock runs at 75 MHz, where 10 ns is still inside the 11.93 ns limit, so it was moved to the backward queue. Without nextpnr on the path, the self-test fails with "nextpnr-ecp5 not found".

## Shell

The shell was synthesized from the working tree at commit 3f8701b, with the shell top, clocking and SRAM port files that were not yet committed, and routed with the committed pin constraints (4 min 52 s). rx_clk reached 93.71 MHz and sram_clk 110.75 MHz against 120 MHz, which does not affect the crossings. The check found 2,429 endpoints with a startpoint in another domain, and every one matched a row of `flow/cdc_crossings.py`. No fault was reported. The tightest figures:

| Crossing | Bound | Worst (ns) | Limit (ns) |
|---|---|---|---|
| SRAM read data from the capture clock | phase | 1.95 | 3.39 |
| SRAM write data to the I/O registers | phase | 4.44 | 6.31 |
| register port reset to SRAM counters | level arrival | 3.02 | 6.93 |
| core reset to SRAM ports | level arrival | 2.50 | 6.93 |
| receive lock state | level arrival | 1.90 | 6.93 |
| note queue read pointer | pointer skew | 0.49 | 6.93 |
| reply queue read pointer | pointer skew | 0.60 | 6.93 |
| SPI word | handshake lag | 8.08 | 18.60 |
| command response | handshake lag | 5.99 | 18.60 |

The largest pointer skew was 0.60 ns. The reset synchronizers are reported only, and their arst reaches the farthest flop 10.99 ns after the pin (SRAM port B). The PLL lock bits of the register status and the storage of the five LUT RAM FIFOs are untimed. The PLL lock bits of the core's status synchronizer are absent, because the core does not read them.

The same report was then edited three ways, and each edit failed the check:

```
FAULT: crossing 'note queue write pointer' exceeds its bound: 10.32 ns against 6.93 ns
FAULT: crossing 'command request': 1 endpoints not in the routed timing (first u_shell.u_regs.command_agent.request_sync.stage[0]_TRELLIS_FF_Q)
FAULT: unlisted crossing rx_clk -> mgmt_clk: u_shell.u_link_rx.u_fabric.u_snap.counts_TRELLIS_FF_Q -> u_shell.u_regs.link_shadow_TRELLIS_FF_Q_93.DI (rtl/shell/le_regs.sv:295.3)
```

The first delays one bit of the note queue write pointer by 10 ns, the second removes the command request from the report, and the third drops the receive counters from the inventory, which gives 160 unlisted crossings.

## Full top level, not finished

The L2 netlist of an earlier whole-design synthesis was placed and routed with `--placer static` and the detailed report. The run was stopped after 49 min, in routing, with 152,069 of about 213,000 arcs still to route, so no report was written. The netlist part of the check ran on that netlist with the shell's report. Every crossing of the real core's netlist matched a row, and no unlisted crossing appeared. The one row without a match was the board reset into the reset-request hold, because the reset-request registers of that older synthesis were still reset synchronously.

## Found on the way

A write-side reset of an async FIFO clears the write pointer and raises the write reset hold on the same edge. Where the read side captures the pointer one edge before the hold, a LUT RAM FIFO shows a word for one cycle from a read pointer that was never written. Simulated in Icarus with the hold synchronizer lengthened by one stage to stand for that case, a drained 16-entry FIFO delivered one unknown word after a write-side reset, and none with the hold synchronizer as it is. In this route the earliest pointer bit of the note queue arrives 0.3 ns before the latest arrival of its hold flag. The note queue (receive reset alone) and the SRAM request queues (core reset alone) can reset their write side without their read side. The block RAM FIFOs register their output, which masks the word. No routed bound can close this, so it is left to the FIFO's owner.

Synthesis merged the registered copies of the SRAM clock reset in the two SRAM ports, so one flop in port A drives the DQ I/O register resets of both ports. It arrives within the phase budget in this route.

The crossing table of the specification names a transmit to receive crossing and a toggle handshake for the receive sequence number, which the RTL does not have. The sequence numbers travel in the note queue, and only the two lock levels cross by synchronizer. The Clock crossings section of the specification now lists the crossings as they are.
