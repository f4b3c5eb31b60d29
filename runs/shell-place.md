# Shell placed and routed with a stand-in core

`flow/shell.sh 1` synthesizes the shell alone (`le_shell`, kept hierarchical for its statistics) and then the whole top level with `flow/shell.core_stub.sv` in place of the core, and places and routes that with the committed pin constraints on seed 1. The stand-in only registers every shell output and drives every shell input from registers, so nothing of the shell is trimmed. The last run used the committed link, register port and common library, with the shell top, clocking and SRAM port files of this record, and took 12 min 42 s. nextpnr exits with an error when a clock misses its target, so the script fails on the figures below.

## Resources and I/O

| Item | Used | Note |
|---|---|---|
| I/O pins | 165 of 365 | all located by the LPF |
| IOLOGIC (left and right) | 91 of 224 | 24 receive lanes (DELAYF and IDDRX2F), 13 transmit lanes (ODDRX2F), SRAM B's 54 registered pins |
| SIOLOGIC (top and bottom) | 54 of 141 | SRAM A: 36 data, 15 address, CE#, WE#, forwarded clock (ODDRX1F) |
| PLLs | 2 of 4 | PLL T at EHXPLL_UL, PLL S at EHXPLL_LL |
| global buffers | 7 of 56 | |
| ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 2, 2, 1 | receive on BRGECLKSYNC1 and CLKDIV1, transmit on ECLKSYNC0_BK7 and CLKDIV0 |
| block RAMs | 11 | all in the link |

Every SRAM address, control and data register went into its pin's I/O logic. The shell alone synthesizes to 6,349 LUT4s, 417 carry cells, 197 LUT RAM cells, 7,547 flip-flops and 11 block RAMs. Each SRAM port takes 383 LUT4s, 22 carry cells, 85 LUT RAM cells (most of them the 32-pair request queue) and 965 flip-flops with its pins.

## Clocks

| Clock | Target (MHz) | Reached (MHz) |
|---|---|---|
| capture_clk (rising to falling edge) | 120 | 243.31 |
| rx_clk | 120 | 90.30, fails |
| tx_clk | 120 | 119.26, fails |
| sram_clk | 120 | 105.90, fails |
| mgmt_clk | 50 | 122.70 |
| spi_sclk | 50 | 200.84 |
| core_clk (stand-in core) | 75 | 93.34 |

The SRAM read data crossings, which nextpnr treats as unrelated clocks, were read from its report: falling capture_clk to sram_clk 2.04 ns against 4.79 ns available, sram_clk to capture_clk 4.56 ns against 7.71 ns. The capture register to the falling-edge stage took 2.06 ns of its 4.17 ns.

## sram_clk

The first routed run reached 60.71 MHz. Its critical path ran 16.5 ns from the board reset through the return FIFO's room, the room compare and the issue decision to the WE# register at the die edge, with 12.7 ns of routing. The issue logic was cut back in steps, each checked against the SRAM port testbench:

| Run | Change | sram_clk (MHz) | Critical path |
|---|---|---|---|
| 1 | none | 60.71 | reset, return room, issue, WE# register, 16.5 ns |
| 2 | command register before the pins, room checked a cycle early | 105.14 | reset, return room, room flag, 9.5 ns |
| 3 | return room registered first | 102.35 | reset, room, full flag, write enable inside the return FIFO, 9.8 ns |
| 4 | one local reset copy per port | 88.40 | the copy was placed near the pins, 3.9 ns of reset routing, 11.3 ns |
| 5 | separate reset copies for queues and pins | 110.75 | request FIFO RAM, issue, in-flight count, 9.0 ns |
| 6 | head item registered, in-flight count taken from the stage flags | 105.90 | synchronized read pointer, room, full flag, write enable inside the return FIFO, 9.4 ns |

The remaining path lies wholly inside `le_async_fifo`: its write enable waits for the full flag, which is computed from the synchronized Gray pointer, the reset holds and a subtraction in the same cycle. The port never writes without room, so that flag only repeats a check already made. It fails by 1.1 ns and is not fixed in these files.

rx_clk and tx_clk belong to the link and are reported here only as found.

## Not checked

Hold times, seeds other than 1, the real core in place of the stand-in (its own record covers the full top level), the edge clock paths from the pins to the I/O registers, which nextpnr does not time, and the board.
