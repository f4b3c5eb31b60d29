# hold: hold check of the routed images

`flow/check_hold.py` was written to check the hold time of the routed images from nextpnr's SDF and the speed grade 7 cell figures of the Trellis database, and was then run on its own small design and on three full routes. The full images were synthesized with `make synth` from commit 9cc6db7, whose RTL is that of tree N6 of run `pnr-r6` (commit 42686d4), and placed and routed through the `make pnr` rule with `--sdf` added (nextpnr-ecp5 0.11.1, floorplan `split`, timing-driven). L2 seed 1 ran with `PNR_THREADS=2` beside flow seed 1 with `PNR_THREADS=1`, and L2 seed 2 with `PNR_THREADS=2` after them. The figures below come from the check as committed in 4ac3843, run again on the three SDFs, which gave the same tables as the runs inside the rule.

## What the SDF gives

The SDF lists every net arc as INTERCONNECT with a minimum and a maximum, every LUT, carry and clock-to-output arc as IOPATH, and a SETUPHOLD check for every register input. nextpnr's source explains two gaps in it. Its route delay function returns zero for any net on the ECP5 global network, and the chip database gives 50 ps to every pip whose class `interconnect.json` lacks, which covers the dedicated clock routing. In the L2 SDF every load of a global clock shows 0 ps, and each clock arrives at its DCC 150 ps after the PLL or CLKDIVF output:

```
(INTERCONNECT u_shell.u_link_rx.u_phy.u_clock.u_div/CDIVX \$gbuf\$u_shell.u_link_rx.rx_clk/CLKI (150:150:150) (150:150:150))
(INTERCONNECT \$gbuf\$core_clk/CLKO u_core.g_bank\[0\].u_bank.g_ebr\[0\].u_ebr.ram/CLKA (0:0:0) (0:0:0))
```

The SDF therefore shows no skew on a global clock. The check takes a margin of 0.3 ns off every slack for it, an assumed figure. A clock that nextpnr leaves in the fabric does show its routed delay. In a first version of the small design its 75 MHz clock drove only two flops and was not promoted to a global, so it reached them 0.55 to 0.79 ns after the PLL, and the paths into them from the 120 MHz clock failed the check by 0.20 ns.

nextpnr's own IOLOGIC figures in the SDF are placeholders (`IOPATH CLK RXDATA0 (500:500:500)`, hold 0 on every input) and its LUT RAM cells have no write-clock-to-read-data arc, so the check takes these from the database. Three arcs of the images have no database figure and take a neighbouring one, and the IOLOGIC pins that nextpnr times against CLK but the device does not clock are listed. In L2 seed 1:

```
substituted figure, 2485 arcs: DP16KD CLKB -> DOAn: A data read through port B in 36-bit mode, the smaller of CLKA to DOA and CLKB to DOB
substituted figure, 2128 arcs: DP16KD DIBn against CLKA: B data written through port A in 36-bit mode, the larger of DIA on CLKA and DIB on CLKB
substituted figure, 37 arcs: IOLOGIC LSR against CLK: gearing reset, as LSR of the single register modes
not clocked by the device, 24 arcs: IOLOGIC INDD
not clocked by the device, 24 arcs: IOLOGIC LOADN
not clocked by the device, 24 arcs: IOLOGIC MOVE
```

## Full images

Each route gave the nextpnr figures of its run in `pnr-r6` exactly, so each target failed on core_clk as expected (L2 seed 2 also on tx_clk) and still wrote its report and SDF:

| Route | Run of `pnr-r6` | core_clk | rx_clk | tx_clk | sram_clk | Crossing check |
|---|---|---|---|---|---|---|
| L2 seed 1 | KE | 67.46 | 127.55 | 121.30 | 131.54 | 0 faults |
| L2 seed 2 | KF | 67.79 | 127.63 | 118.23 | 141.40 | 0 faults |
| flow seed 1 | KG | 58.48 | 131.58 | 130.74 | 142.76 | 0 faults |

The check read the 96 MB L2 SDF in 35 s with 1.1 GB of memory. In the L2 image it found 86,288 register inputs reached from a register and 4,340 fed only from pins or constants, in the flow image 100,787 and 5,756. The clocks traced to PLL S, PLL T, the receive clock pin and the SPI clock pin. Worst slack per clock pair, margin included:

| Launch | Capture | Edge gap (ns) | Paths, L2 | Paths, flow | L2 seed 1 (ns) | L2 seed 2 (ns) | Flow seed 1 (ns) |
|---|---|---|---|---|---|---|---|
| core_clk | core_clk | 0 | 71,917 | 86,416 | -0.073 | -0.073 | -0.073 |
| rx_clk | rx_clk | 0 | 5,802 | 5,802 | 0.092 | -0.073 | 0.092 |
| mgmt_clk | mgmt_clk | 0 | 1,759 | 1,759 | 0.092 | 0.094 | 0.092 |
| spi_sclk | spi_sclk | 0 | 199 | 199 | 0.092 | 0.092 | 0.092 |
| sram_clk | sram_clk | 0 | 2,924 | 2,924 | 0.092 | 0.092 | 0.092 |
| tx_clk | tx_clk | 0 | 2,655 | 2,655 | 0.092 | 0.092 | 0.092 |
| core_clk | sram_clk | 0 | 194 | 194 | 0.145 | 0.147 | 0.136 |
| mgmt_clk | core_clk | 0 | 156 | 156 | 0.142 | 0.142 | 0.136 |
| core_clk | mgmt_clk | 0 | 187 | 187 | 0.142 | 0.485 | 0.288 |
| sram_clk | core_clk | 0 | 300 | 300 | 0.142 | 0.145 | 0.143 |
| mgmt_clk | sram_clk | 0 | 11 | 11 | 0.574 | 0.555 | 0.314 |
| sram_clk | mgmt_clk | 0 | 33 | 33 | 0.356 | 0.611 | 0.468 |
| capture_clk | capture_clk | 0 | 144 | 144 | 0.375 | 0.467 | 0.555 |
| sram_clk | capture_clk | 0.625 | 152 | 152 | 1.151 | 1.216 | 1.174 |
| capture_clk | sram_clk | 3.542 | 72 | 72 | 3.684 | 3.684 | 3.817 |

The twelve pairs of unrelated clocks with paths (852 paths in each image, 658 of them from spi_sclk to mgmt_clk) are all listed in the crossing inventory and were left out. No register pair runs on rx_eclk or tx_eclk alone. The gearing's fabric side is checked on rx_clk and tx_clk. The I/O cells give 417 checked inputs (275 IOLOGIC, 142 SIOLOGIC) and 168 launches, the 96 IDDRX2F outputs and the 72 SRAM input registers.

All three routes fail, and only on paths into the DIB inputs of 36-bit block RAMs from the register beside them: 38 paths in L2 seed 1, 41 in L2 seed 2 (one of them into the receive FIFO, `u_rxq.mem.0.3`, on rx_clk) and 33 in flow seed 1, each short by 0.073 ns:

```
1. slack -0.073 ns  core_clk (posedge) -> core_clk (posedge): arrival 0.605, capture clock 0.150, hold 0.228, edge gap 0.000
      0.528  u_core.g_bank[10].u_bank.local_word_TRELLIS_FF_Q_14/Q (TRELLIS_FF)
      0.605  u_core.g_bank[10].u_bank.g_ebr[1].u_ebr.ram/DIB5 (DP16KD)
FAULT: negative hold slack -0.073 ns from core_clk to core_clk
```

The route from the register to the block RAM is 77 ps, and the 36-bit block takes its DIB inputs on CLKA, for which the database has no hold figure. The check uses DIB's figure on CLKB (0.228 ns), as nextpnr does in its SDF. With DIA's figure on CLKA (0.028 ns) these paths would pass with 0.127 ns. Before the margin their slack is 0.227 ns, so they fail only if the skew of the global network between the register and the block RAM exceeds 0.227 ns. Every other input of the three routes has at least 0.392 ns before the margin, the tightest being flop-to-flop connections into M.

## Small design

`python3 flow/check_hold.py --self-test` synthesizes `tests/cases/hold/le_hold_example.sv` with the engine's `le_clocks` and routes it on the whole device with `tests/cases/hold/example.lpf`. The clean design passes, with the PLL S edge gaps of the specification (0.625 ns from sram_clk to capture_clk, 3.542 ns from the falling capture_clk to sram_clk, 4.167 ns from its rising to its falling edge). The run takes 10 s, and each of the twelve planted faults is caught by its own message:

```
pass  capture clock through a LUT, data straight from a flop: negative hold slack -3.631 ns from sram_clk to core_clk
pass  capture clock 2 ns late in the SDF: negative hold slack -1.477 ns from sram_clk to sram_clk
pass  broken SDF line: unparsed SDF line 282 of .../planted-2/example.sdf: (IOPATH CLK Q (379:419:460) ((379:419:460))
pass  flop hold missing from the database: no figure for hold TRELLIS_FF M against CLK (SLOGICB): 44 cells (first back_q_TRELLIS_FF_Q)
pass  crossing left out of the inventory: unlisted clock pair sram_clk -> side_clk: 2 endpoints of unrelated clocks with no crossing in the inventory (first result_TRELLIS_FF_Q_3/M)
12 of 12 planted faults caught
```

The others are an SDF cut short, a missing SDF, an SDF with a flop renamed, an unknown cell type, a missing clock-to-output figure, a missing database and a clock frequency that differs from the PLL's. The database faults use an edited copy in the build folder, found through `TRELLIS_DB`. On the full images, the L2 SDF of seed 1 checked against the flow netlist fails with "SDF and netlist differ: 1044 flops, block RAMs or PLLs of the SDF are not in the netlist".

## Not checked

- The skew of the global and edge clock networks, and the phase error between PLL outputs, are not in the SDF and are covered only by the assumed 0.3 ns margin.
- The 36-bit block RAM arcs, the gearing reset and the four input delay pins rest on the substitutions above, not on database figures.
- Removal of asynchronous resets, the ECLK to SCLK transfer inside the gearing, and paths from input pins are not checked.
- The routed delays are nextpnr's, including its rule of zero delay on global nets. No other timer was compared with them.
