# io-budget: timing budgets of the register port and the LVDS link

The specification had a budget for the SRAM pins only. `flow/io_budget.py` now reads the SDF of an L2 and a flow route and prints every routed figure of the SPI pins and the link pins, the database figures (D), the assumed board and host figures (A), and the budgets of both interfaces with the worse of the two routes. It was run on the routes of run `pnr-r16` (RTL of commit d6e2fa6): the L2 seed 1 reference and the flow seed 1 route placed around its shell, with the speed grade 7 database of the installed Trellis.

```
python3 flow/io_budget.py <pnr-r16>/pnr/l2-s1 <pnr-r16>/locked/flow-s1      about 1 to 2.5 min, exit 1
```

## Register port

MISO was launched on the falling SCLK edge, as mode 0 usually implies, which leaves the round trip half a period. The SPI pins have no I/O registers and the register port sits far from them, so the SPI clock at a flop reaches the MISO pin's buffer 7.01 to 8.71 ns later, and the whole round trip from the host's clock edge to its sampling flop needs 18.05 ns with the host's setup. It missed the 10 ns half period by 8.05 ns.

```
  spi miso from first_bit                        7.006   8.593    7.210   8.714  differs
  spi miso from out_shift                        7.045   8.510    7.107   8.637  differs
  MISO setup at the host, launched on the rising edge        result    3.448 required    1.500 (A) margin    1.948
  MISO setup at the host, launched on the falling edge       result   -6.552 required    1.500 (A) margin   -8.052
  ready logic masked by first_bit: True
  MISO at the host after its rising edge: 11.715 16.552
  largest global clock insertion for MISO setup: 3.448
```

`le_spi_target` now shifts MISO out on the rising edge, on which the host samples the bit before. The ready bit still leaves before the first edge, and the reply word is loaded at the first rising edge instead of the first falling one, still long after it settles. A mode 0 host keeps sampling on its rising edge and gains a whole period. The earliest change of the next bit, 11.72 ns after the host's edge, is far beyond any host's hold time.

| MISO at the host | Launch on the falling edge | Launch on the rising edge |
|---|---|---|
| time available | 10.00 ns | 20.00 ns |
| round trip with the host's setup | 18.05 ns | 18.05 ns |
| setup margin | -8.05 ns | 1.95 ns |
| hold margin | 21.22 ns | 11.22 ns |

The other register port rows pass with the host's half periods before the first and after the last rising edge, which the interface document now requires. The least margin is CS# recovery at the bit counter, 0.69 ns, from the flow route's 7.91 ns CS# route and the host's 1.0 ns and the board's 0.2 ns of skew.

The top-level testbench's host records every change of MISO and takes each bit at a chosen point after its rising edge, failing when MISO can change inside its setup and hold for any round trip from 11.715 to 16.552 ns. The window of sampling points is therefore -1.948 ns (16.552 + 1.5 - 20) to 11.215 ns (11.715 - 0.5) from the host's rising edge.

`make -j2 sim-ci` first passed at commit cf461d0 with the host at the latest point: the four CI scenarios, the smoke scenario and the two empty-table scenarios checked by the model, and the testbench's self-test on its stand-in device, whose MISO now also changes on the rising edge. Its two new planted faults move the sampling point 1 ps past the latest and 1 ps before the earliest point, and each fails:

```
planted spi_late: failed as it must: 3140000 ps error: spi: MISO changed at 2180000 ps, within the host's sampling window at 2191216 ps
planted spi_early: failed as it must: 3140000 ps error: spi: MISO changed at 2180000 ps, within the host's sampling window at 2198051 ps
```

`make tb-icarus` then held in its wait for the register port, because Icarus drops a task output written straight into a bit of the transfer's word, so every MISO word was unknown. The host now takes each bit through a local variable (commit fe04960), and `make tb-icarus` and `make tb-icarus-stub` pass.

The smoke scenario was run by hand with `+spi_sample_ps` on the L2 image, and on an L2 image built from the register port of commit 06217b2, which launches MISO on the falling edge:

| Sampling point after the rising edge | Rising-edge launch | Falling-edge launch |
|---|---|---|
| 11,216 ps | 40 errors, `MISO changed at 3350000 ps, within the host's sampling window at 3361216 ps`, model FAIL | not run |
| 11,215 ps, the latest | pass, model PASS | pass, model PASS |
| 0 ps, a plain mode 0 host | pass, model PASS | `ID reads 26228000`, the word one bit late, model FAIL |
| -1,948 ps, the earliest | pass, model PASS | `ID reads 26228000`, model FAIL |
| -1,949 ps | 40 errors, the same message, model FAIL | not run |

A falling-edge launch meets the latest point, which lies just after the next falling edge, so a host that samples there would have been the other repair. It fails at the earliest point, the budget's setup limit, so the host now samples there by default, and the stand-in device shows its ready bit while CS# is high, as the device does, so that the earliest point reads it. With both changes `make -j2 sim-ci` passed again, every scenario with the host at -1,948 ps and both planted faults caught, and `make tb-icarus-stub` and `make tb-icarus` passed.

## LVDS link

On both routes nextpnr gives every receive lane 0.15 ns from its pin to its IDDRX2F and the clock 0.50 ns, and every transmit lane and the transmit clock 0.10 ns from the ECLKSYNCB and 0.10 ns to the pin. The routed skews are therefore -0.35 ns between each receive lane and the clock, zero between lanes, and zero at the transmit pins. These are the model's fixed figures for dedicated wires, not measurements.

```
  rx lane 0 pin to IDDRX2F                       0.150   0.150    0.150   0.150
  rx lane 0 clock pin to IDDRX2F                 0.500   0.500    0.500   0.500
  tx tx_clk_pad edge clock to ODDRX2F            0.100   0.100    0.100   0.100
l2-s1: receive clock cells without a delay: ECLKBRIDGECS, ECLKSYNCB, TRELLIS_ECLKBUF
  worse side of the sampling point, less a step              result    1.008 required    0.365 (D) margin    0.643
  host setup, sampling half a bit after the clock edge       result    0.782 required    0.250 (A) margin    0.532
```

| Figure nextpnr's model does not give | Bounded by |
|---|---|
| global clock insertion of the SPI clock (every load at zero delay) | assumed 0 to 1.5 ns; the MISO setup holds up to 3.45 ns |
| delay and step of the DELAYF (no arc from the pad to INDD) | 25 ps step assumed, the figure the calibration is built on; 128 steps from the database's 7-bit DEL_VALUE; each ps of step error moves the sampling point 42 ps |
| ECLKBRIDGECS, ECLKSYNCB, edge clock buffers and the edge clock tree within and between banks | receive: removed by per-lane calibration and word alignment whatever its size within two word cycles; transmit: the vendor's 0.16 ns each side of the clock for an aligned GDDRX2 output (A) |
| pin-to-pin skew inside the I/O cells and the package | as the line above |
| jitter of either forwarded clock and of the lanes | left to the transition zone each receive lane may show (643 ps) and the host's transmit window (0.78 ns each side) |

No published figure was found for the DELAYF step or its spread, for the global clock insertion, or in the family data sheet for the transmit skew. The 0.16 ns comes from the vendor's high-speed I/O technical note, which gives it at the interface's highest rate and refers to the data sheet for the current figure.

## Shell figures differ

Every routed figure of the SPI pins differs between the two routes, by up to 0.65 ns (MOSI 7.02 against 6.37 ns at most, CS# 7.51 against 7.91 ns), although their cells sit at the same sites. The shell lock places the shell and its pins, and `flow/compare_shell.py` ignores routing by design, but every image is routed afresh, so the routed delays of shell nets are not shared. The link figures are equal because nextpnr gives its dedicated wires fixed figures. The script fails on the difference as it must, and the budget takes the worse of the two routes, so `make io-budget` fails on every pair of the present routes.

## Self-test

`python3 flow/io_budget.py --self-test` routes nothing. It writes a small SDF with the cells and nets the figures come from and checks that a pair of identical copies passes with the expected MOSI figure and the ready logic masked, then plants five faults in the second copy, each of which must fail with its own message.

```
io_budget self-test: identical routes: passes as it must
io_budget self-test: a shell route that differs: fails as it must: shell figure differs between the routes: spi mosi pin to flop data
io_budget self-test: the MISO pad's net missing: fails as it must: no net drives spi_miso$tr_io/I
io_budget self-test: an unparsed line: fails as it must: unparsed SDF line 8 of <temporary>/flow.sdf: (SKEW 5)
io_budget self-test: a receive lane missing: fails as it must: no cell rx_data_pad[1]$tr_io$IOL
io_budget self-test: an SPI flop on another clock: fails as it must: u_shell.u_regs.spi.handed is clocked from $gbuf$mgmt_clk, not from the SPI clock buffer
io_budget self-test: 6 passed, 0 failed
```

## Not run or not checked

- No route of the changed RTL exists. The figures are from `pnr-r16`, whose MISO flops clocked on the falling edge; the path delays do not depend on the edge, but the placement of the next reference will differ, and `make io-budget` must be run on it.
- Only L2 seed 1 and flow seed 1 were read, not the other six routes of `pnr-r16`, whose SPI routes differ again.
- The global clock insertion, the DELAYF step, the transmit skew at the pins, the board and the host are assumptions. The budget does not cover the eye at the pins, which only a board measurement can show.
- The CS# recovery margin (0.69 ns) rests on the host's 10 ns from CS# falling to the first rising edge.
