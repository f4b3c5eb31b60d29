# Register port and update engine out of context

The register port (`le_regs`) and the table update engine (`le_update`) were each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F, CABGA554, speed grade 7, with `--out-of-context --placer static` and seeds 1, 2 and 3 side by side. Every clock was constrained a third above its frequency in the design: 100 MHz for the 75 MHz core clock, 66.67 MHz for the 50 MHz register port clock and SPI clock, and 160 MHz for the 120 MHz SRAM clock, which the register port uses for its SRAM access counters. The command is `tb/unit/mgmt/ooc.sh <regs|update> <variant> 1 2 3`. It fails unless every seed prints a routed frequency line for every clock and each one meets its target.

| Unit | Image | LUT4 | FF | CCU2C | EBR | Estimate (LUT) |
|---|---|---|---|---|---|---|
| le_update | L2 | 1,371 | 561 | 10 | 0 | 2,000 |
| le_update | flow | 1,708 | 607 | 11 | 0 | 2,000 |
| le_regs | both | 1,034 | 2,209 | 63 | 0 | 1,500 |

The estimates allowed 4 EBRs for the update engine and 2 for the register port. Neither unit needs one. The register port holds its 21 counter copies, the command response and the operands in flip-flops, which is why it has twice as many flip-flops as LUTs.

| Unit | Image | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| le_update | L2 | clk | 100 | 136.2 | 121.2 | 124.1 |
| le_update | flow | clk | 100 | 136.2 | 131.8 | 139.8 |
| le_regs | | mgmt_clk | 66.67 | 135.5 | 142.8 | 140.2 |
| le_regs | | spi_sclk | 66.67 | 251.0 | 254.8 | 232.3 |
| le_regs | | core_clk | 100 | 166.7 | 183.2 | 185.3 |
| le_regs | | sram_clk | 160 | 210.4 | 193.0 | 203.4 |

Both units meet every target on all three seeds.

## Update engine, first run

The first run of the L2 engine failed on all three seeds. Its critical path ran from the bucket and way registers, which give the slot address, through the whole SEC-DED decode of the probed result word into the clock enables of the response register:

```
Info:   clk-to-q  0.46  0.46 Source bucket_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  11.13 Source response_TRELLIS_FF_Q_37.CE
Info: 2.96 ns logic, 8.18 ns routing
ERROR: Max frequency for clock 'clk': 89.84 MHz (FAIL at 100.00 MHz)
```

The probe return is now registered as it arrives, the syndrome is computed from that register into a register of its own, and the correction follows in a third cycle. A probe takes two more core cycles, which is of no consequence for a register command. The worst path now starts at the syndrome register (L2, seed 2, 2.79 ns logic, 5.46 ns routing, 121.2 MHz).

| Image | LUT4 before | LUT4 after | FF before | FF after | Fmax seed 1 / 2 / 3 before | after |
|---|---|---|---|---|---|---|
| L2 | 1,372 | 1,371 | 517 | 561 | 92.7 / 89.8 / 97.5 | 136.2 / 121.2 / 124.1 |

The flow image was first placed after this change. A run between the two recorded here (137.3, 141.0 and 128.4 MHz for L2) differed only in how the probe state chose its successor, which Icarus needed written as an if statement, and the figures above are those of the committed source.

## Register port

The mgmt_clk limit is the read multiplexer from the read address register to the reply word (2.14 ns logic, 5.24 ns routing on seed 1). The SPI clock drives only the shifter and is far from its target.

nextpnr does not honour false paths, so the crossings are reported as ordinary paths. The routed maximum delays below are all shorter than one period of the receiving clock. Every one of them is a multi-bit value that is held stable for at least two receiving cycles before its two-flop synchronized qualifier arrives.

| Crossing | Contents | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) |
|---|---|---|---|---|
| spi_sclk to mgmt_clk | received word into the register decode | 5.94 | 6.05 | 7.05 |
| mgmt_clk to spi_sclk (rising) | acknowledge toggle into its synchronizer | 1.91 | 1.75 | 2.15 |
| mgmt_clk to spi_sclk (falling) | reply word into the output shifter | 1.63 | 1.85 | 1.63 |
| mgmt_clk to core_clk | command operands and request level | 1.68 | 1.60 | 1.64 |
| core_clk to mgmt_clk | response and core counters held by the agent | 1.81 | 1.80 | 1.71 |
| mgmt_clk to sram_clk | request level and counter reset | 0.90 | 1.12 | 1.12 |
| sram_clk to mgmt_clk | SRAM counters held by the agent | 1.60 | 1.40 | 1.37 |

The first register port run did not start, because the source list in the script spanned two lines and yosys took the second line as a command of its own. The list is now joined before it is used.

## Not checked here

These runs have no pins, so the SPI interface timing (MISO from the falling SCLK edge to the host's next rising edge, and the ready bit formed from static levels before the first edge) is not analysed. The asynchronous clear of the SPI start flag by the register port reset is not timed by nextpnr. Both units were placed without the region constraints of the shell floorplan, and the delays of the crossings must be checked again in the routed top level.
