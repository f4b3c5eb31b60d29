# Edge clocks on the left side

The left side has two edge clocks per bank and two clock dividers, CLKDIV_L0 and CLKDIV_L1, so the receive and transmit links must each use one edge clock index in both banks 6 and 7. These runs found how nextpnr-ecp5 0.11 places ECLKSYNCB, CLKDIVF and ECLKBRIDGECS for the pin plan, first on a probe with the link's I/O primitives alone (24 DELAYF and IDDRX2F lanes, 13 ODDRX2F lanes, PLL T), then on the full shell.

nextpnr gives each bank its own edge clock buffer for every net that reaches IOLOGIC there, taking the first free index in the order it meets the cells. One ECLKSYNCB feeds its own bank and, through the neighbour path, the same index in the other bank only. A net that ends up on ECLK0 in one bank and ECLK1 in the other cannot be routed. The CLKDIVF is placed on the divider whose index matches its edge clock (CLKDIV0 for ECLK0).

An ECLKBRIDGECS in front of the receive ECLKSYNCB removes the dependence on cell order. nextpnr puts its ECLKSYNCB on BRGECLKSYNC1 and gives that net a side hint of index 1, so the receive clock takes ECLK1 in both banks and the transmit clock ECLK0. The unused CLK1 input of the bridge must be left unconnected: tied to a constant it fails with `Unable to route edge clock source '$PACKER_GND_NET' to pin 'rx_bridge.CLK1' using dedicated routing`.

| Run | Receive edge clock | Transmit edge clock | Result |
|---|---|---|---|
| probe, bridge with CLK1 tied low | | | route fails on CLK1 |
| probe, bridge, CLK1 open | ECLKBRIDGECS1, BRGECLKSYNC1, ECLK1 of banks 6 and 7, CLKDIV1 | ECLKSYNC0_BK7, ECLK0 of banks 7 and 6, CLKDIV0 | routes, rx_clk 571 MHz, tx_clk 257 MHz |
| probe, no bridge | ECLKSYNC1_BK7, neighbour path to bank 6, CLKDIV1 | ECLKSYNC0_BK7, CLKDIV0 | routes |
| full shell, link without a bridge | ECLKSYNC1_BK7, ECLK1 of banks 7 and 6, CLKDIV1 | ECLKSYNC0_BK7, ECLK0 of banks 7 and 6, CLKDIV0 | routes |
| full shell, link with the bridge | ECLKBRIDGECS1, BRGECLKSYNC1, ECLK1 of banks 7 and 6, CLKDIV1 | ECLKSYNC0_BK7, ECLK0 of banks 7 and 6, CLKDIV0 | routes |

The runs without a bridge work only because the transmit IOLOGIC cells happen to be met first in bank 7. A renamed instance can reverse the order in one bank and break the route, so the receive clock passes through an ECLKBRIDGECS, as the link now does.

PLL T needs a direct path to the left edge clocks, which the upper-left and lower-left PLLs have. nextpnr places a PLL fed from a pin at the free PLL nearest that pin: PLL T went to EHXPLL_UL, next to the reference pin A2, and PLL S to EHXPLL_LL. Both left sites reach the edge clocks, so either order routes.

Not checked here: the skew between the receive lanes and the forwarded clock at the IDDRX2F, which nextpnr does not time, and hardware behaviour of any of these paths.
