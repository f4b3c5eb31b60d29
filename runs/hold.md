# hold: hold check of the routed images

`flow/check_hold.py` was written to check the hold time of the routed images from nextpnr's SDF and the speed grade 7 cell figures of the Trellis database, and was then run on its own small design and on full images. The full images were synthesized with `make synth` from commit 9cc6db7, whose RTL is that of tree N6 of run `pnr-r6` (commit 42686d4), and placed and routed through the `make pnr` rule with `--sdf` added (nextpnr-ecp5 0.11.1, seed 1, floorplan `split`, timing-driven). The L2 route ran with `PNR_THREADS=2` and the flow route with `PNR_THREADS=1`, side by side.

## What the SDF gives

The SDF lists every net arc as INTERCONNECT with a minimum and a maximum, every LUT, carry and clock-to-output arc as IOPATH, and a SETUPHOLD check for every register input. nextpnr's source explains two gaps in it. Its route delay function returns zero for any net on the ECP5 global network, and the chip database gives 50 ps to every pip whose class `interconnect.json` lacks, which covers the dedicated clock routing. In the L2 SDF every load of a global clock shows 0 ps, and each clock arrives at its DCC 150 ps after the PLL or CLKDIVF output:

```
(INTERCONNECT u_shell.u_link_rx.u_phy.u_clock.u_div/CDIVX \$gbuf\$u_shell.u_link_rx.rx_clk/CLKI (150:150:150) (150:150:150))
(INTERCONNECT \$gbuf\$core_clk/CLKO u_core.g_bank\[0\].u_bank.g_ebr\[0\].u_ebr.ram/CLKA (0:0:0) (0:0:0))
```

The SDF therefore shows no skew on a global clock. The check adds a margin of 0.3 ns to every path for it, an assumed figure. A clock that nextpnr leaves in the fabric does show its routed delay. In a first version of the small design its 75 MHz clock drove only two flops and was not promoted to a global, so it reached them 0.55 to 0.79 ns after the PLL, and the paths into them from the 120 MHz clock failed the check by 0.20 ns.

nextpnr's own IOLOGIC figures in the SDF are placeholders (`IOPATH CLK RXDATA0 (500:500:500)`, hold 0 on every input) and its LUT RAM cells have no write-clock-to-read-data arc, so the check takes these from the database. Three arcs of the images have no database figure and take a neighbouring one, and four IOLOGIC pins that nextpnr times against CLK are not clocked in the device:

```
substituted figure, 2485 arcs: DP16KD CLKB -> DOAn: A data read through port B in 36-bit mode, the smaller of CLKA to DOA and CLKB to DOB
substituted figure, 2128 arcs: DP16KD DIBn against CLKA: B data written through port A in 36-bit mode, the larger of DIA on CLKA and DIB on CLKB
substituted figure, 37 arcs: IOLOGIC LSR against CLK: gearing reset, as LSR of the single register modes
not clocked by the device, 24 arcs: IOLOGIC INDD
not clocked by the device, 24 arcs: IOLOGIC LOADN
not clocked by the device, 24 arcs: IOLOGIC MOVE
```

## Full images

The L2 route gave the figures of run KE of `pnr-r6` exactly (core_clk 67.46 MHz, rx_clk 127.55, tx_clk 121.30, sram_clk 131.54), so the target failed on core_clk as expected and wrote its report and SDF. The check read the 96 MB SDF in 35 s with 1.1 GB of memory. It found 86,288 register inputs reached from a register, 4,340 fed only from pins or constants, and clocks traced to PLL S, PLL T, the receive clock pin and the SPI clock pin. Worst slack per clock pair, margin included:

| Launch | Capture | Paths | Edge gap (ns) | L2 seed 1 (ns) |
|---|---|---|---|---|
| core_clk | core_clk | 71,917 | 0 | -0.073 |
| rx_clk | rx_clk | 5,802 | 0 | 0.092 |
| tx_clk | tx_clk | 2,655 | 0 | 0.092 |
| sram_clk | sram_clk | 2,924 | 0 | 0.092 |
| mgmt_clk | mgmt_clk | 1,759 | 0 | 0.092 |
| spi_sclk | spi_sclk | 199 | 0 | 0.092 |
| capture_clk | capture_clk | 144 | 0 | 0.375 |
| sram_clk | capture_clk | 152 | 0.625 | 1.151 |
| capture_clk | sram_clk | 72 | 3.542 | 3.684 |
| core_clk | sram_clk | 194 | 0 | 0.145 |
| sram_clk | core_clk | 300 | 0 | 0.142 |
| core_clk | mgmt_clk | 187 | 0 | 0.142 |
| mgmt_clk | core_clk | 156 | 0 | 0.142 |
| sram_clk | mgmt_clk | 33 | 0 | 0.356 |
| mgmt_clk | sram_clk | 11 | 0 | 0.574 |

The twelve pairs of unrelated clocks with paths (852 paths, 658 of them from spi_sclk to mgmt_clk) are all listed in the crossing inventory and were left out. No register pair runs on rx_eclk or tx_eclk alone. The gearing's fabric side is checked on rx_clk and tx_clk, among 275 IOLOGIC inputs and 132 IOLOGIC launches (the 96 IDDRX2F outputs and 36 SRAM input registers).

The only failures are 38 paths into the DIB inputs of bank block RAMs, from the `local_word` register beside them:

```
1. slack -0.073 ns  core_clk (posedge) -> core_clk (posedge): arrival 0.605, capture clock 0.150, hold 0.228, edge gap 0.000
      0.528  u_core.g_bank[10].u_bank.local_word_TRELLIS_FF_Q_14/Q (TRELLIS_FF)
      0.605  u_core.g_bank[10].u_bank.g_ebr[1].u_ebr.ram/DIB5 (DP16KD)
FAULT: negative hold slack -0.073 ns from core_clk to core_clk
```

The route from the register to the block RAM is 77 ps, and the 36-bit block takes its DIB inputs on CLKA, for which the database has no hold figure. The check uses DIB's figure on CLKB (0.228 ns), as nextpnr does in its SDF. With DIA's figure on CLKA (0.028 ns) these paths would pass with 0.127 ns. Before the margin their slack is 0.227 ns, so they fail only if the global network's skew between the register and the block RAM exceeds 0.227 ns. Every other input has at least 0.392 ns before the margin, the tightest being flop-to-flop connections into M.

## Small design

`python3 flow/check_hold.py --self-test` synthesizes `tests/cases/hold/le_hold_example.sv` with the engine's `le_clocks` and routes it on the whole device with `tests/cases/hold/example.lpf`. The clean design passes, with the PLL S edge gaps of the specification (0.625 ns from sram_clk to capture_clk, 3.542 ns from the falling capture_clk to sram_clk, 4.167 ns from its rising to its falling edge). The run takes 10 s, and each of the eleven planted faults is caught by its own message:

```
pass  capture clock through a LUT, data straight from a flop: negative hold slack -3.631 ns from sram_clk to core_clk
pass  capture clock 2 ns late in the SDF: negative hold slack -1.477 ns from sram_clk to sram_clk
pass  broken SDF line: unparsed SDF line 282 of .../planted-2/example.sdf: (IOPATH CLK Q (379:419:460) ((379:419:460))
pass  flop hold missing from the database: no figure for hold TRELLIS_FF M against CLK (SLOGICB): 44 cells (first back_q_TRELLIS_FF_Q)
pass  crossing left out of the inventory: unlisted clock pair sram_clk -> side_clk: 2 endpoints of unrelated clocks with no crossing in the inventory (first result_TRELLIS_FF_Q_3/M)
11 of 11 planted faults caught
```

The others are an SDF cut short, a missing SDF, an unknown cell type, a missing clock-to-output figure, a missing database and a clock frequency that differs from the PLL's. The database faults use an edited copy in the build folder, found through `TRELLIS_DB`.

## Not checked

- The skew of the global and edge clock networks, and the phase error between PLL outputs, are not in the SDF and are covered only by the assumed 0.3 ns margin.
- The 36-bit block RAM arcs, the gearing reset and the four input delay pins rest on the substitutions above, not on database figures.
- Removal of asynchronous resets, the ECLK to SCLK transfer inside the gearing, and paths from input pins are not checked.
- The routed delays are nextpnr's, including its rule of zero delay on global nets. No other timer was compared with them.
