# Link shell out of context

The receive and transmit fabrics (`le_link_rx_fabric`, `le_link_tx_fabric`) were each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F, CABGA554, speed grade 7, with `--out-of-context` and seeds 1, 2 and 3 side by side. Every clock is held a third above its rate: 160 MHz for `rx_clk` and `tx_clk`, 100 MHz for `core_clk` and 66.67 MHz for `mgmt_clk`. The command is `tb/unit/link/ooc.sh <rx|tx> 1 2 3`. It fails unless every seed prints a routed frequency line for every clock and each one meets its target.

The gearbox cells (ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F) are left out, because nextpnr places them only beside a top-level pad, and an out-of-context run has none:

```
ERROR: DELAYF 'g[3].dl' must be connected directly to top level input or output
```

## Results

These are the runs of the RTL at commit ffbc320 with the async FIFO of 3dde17c.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| le_link_rx_fabric | 3,351 | 280 | 38 | 2,845 | 6 |
| le_link_tx_fabric | 2,007 | 115 | 0 | 1,299 | 5 |
| link shell | 5,358 | 395 | 38 | 4,144 | 11 |

The estimate was 5,500 LUTs and 8 EBRs. The delay calibration takes about 670 of the LUT4s and 85 of the carry cells. The receive FIFO takes 6 EBRs because its entries are 197 bits wide (a pair of words, the first-pair flag and the epoch), the reply FIFO 3 for 84 bits, and the replay buffer 2 for 48 bits.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| rx | rx_clk | 160 | 118.0 | 117.7 | 121.3 |
| rx | core_clk | 100 | 172.3 | 170.8 | 161.6 |
| rx | tx_clk | 160 | 219.8 | 195.1 | 173.8 |
| rx | mgmt_clk | 66.67 | 294.0 | 306.5 | 293.9 |
| tx | tx_clk | 160 | 137.2 | 121.6 | 134.8 |
| tx | core_clk | 100 | 140.9 | 133.9 | 133.8 |
| tx | mgmt_clk | 66.67 | 298.7 | 302.9 | 309.8 |

Neither word clock meets 160 MHz. The receive clock reaches the design's 120 MHz on seed 3 only, and the transmit clock on all three seeds.

## Remaining limits

Every seed of the receive side is limited inside the receive FIFO, on the path that computes its registered room from the reset holds and the next write pointer:

```
Info:   clk-to-q  0.46  0.46 Source u_rxq.wr_hold_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.50 Source u_rxq.room_q_TRELLIS_FF_Q_7.DI
Info: 2.65 ns logic, 5.85 ns routing
```

Every seed of the transmit side is limited inside the reply FIFO's read side, from the read pointer to the reset and enable of the Gray pointer register (2.48 ns logic, 5.75 ns routing on seed 2). Neither path is in the link's own logic.

Behind those the replay buffer's block RAM is the next limit. Its output has no register, so its 5.05 ns clock-to-output goes straight into a plain register in the fabric:

```
Info:   clk-to-q  5.05  5.05 Source u_framer.replay_ram.0.0.DOB1
Info:      setup  0.00  7.04 Source u_framer.r_replay_TRELLIS_FF_Q_19.DI
Info: 5.25 ns logic, 1.78 ns routing
```

With the FIFO paths out of the way, that path held a trial copy of the transmit side near 140 MHz. 160 MHz needs the EBR's own output register, which yosys does not infer. The reply FIFO's read data comes from a block RAM in the same way.

## Changes between runs

The first build held all four clocks to 160 MHz. Its receive side ran at 52.7 MHz because the CRC was written as the bit-serial loop, which synthesis unrolled into a chain of 20 LUT levels that ABC did not rebalance (4.41 ns logic, 14.56 ns routing). The CRC is now one flat XOR per output bit, with the taps found at elaboration, and the 96 data bits are folded a cycle ahead in two halves, so only the 32 state bits remain in the loop. The frame verdict reads registered copies of the CRC check, the header and the slot tags, and the room checks use FIFO rooms a cycle old with a margin for the writes made meanwhile. The receive side was then limited at 106.6 to 113.2 MHz by the FIFO's write side, which computed the full flag from the synchronized Gray pointer in the cycle of the write; the FIFO now registers that pointer and the room.

The transmit side first ran at 88.9 MHz, limited by the frame-start decision feeding the replay window arithmetic. Each frame's kind is now chosen a cycle ahead, a data frame's start moves the window pointers a cycle later, the window distances, the staged reply count and the last word of a frame are kept in registers, slots are merged in a gearbox stage of their own, and the reply FIFO's output goes into a holding register before any logic.

| Step | rx_clk seed 1 / 2 / 3 | tx_clk seed 1 / 2 / 3 |
|---|---|---|
| first build, all clocks at 160 MHz | 52.7 / not run / not run | 88.9 / 90.0 / not run |
| flat CRC | 96.9 / not run / not run | |
| rooms and notes registered | 109.7 / not run / not run | |
| reply FIFO output held, staged replies in a ring | | 103.0 / 102.5 / not run |
| kind chosen ahead, gearbox stage | | 116.1 / 112.3 / not run |
| window distances in registers | | 133.6 / 129.3 / 129.1 |
| CRC data terms a cycle ahead, registered verdict | 113.2 / 111.7 / 106.6 | |
| FIFO with registered room, delay calibration added | 123.6 / 120.4 / 126.1 | 117.1 / 131.6 / 125.2 |
| staged count and delay centres in registers | 118.0 / 117.7 / 121.3 | 137.2 / 121.6 / 134.8 |

The receive figures of the last two rows are both limited by the FIFO's room path, so their difference is placement.

## Edge clocks

A first placement with pins (four receive lanes on banks 6 and 7, one ECLKSYNCB and one CLKDIVF) routed without an ECLKBRIDGECS, because nextpnr promoted the one edge clock to both banks:

```
Info: Promoted 'eclk' to bank 6 ECLK0.
Info: Promoted 'eclk' to bank 7 ECLK0.
```

Which index each net takes depends on the order in which nextpnr meets the cells, so the receive clock now passes an ECLKBRIDGECS with its CLK1 input open, which puts it on edge clock 1 of both banks in the shell's placement.

## Not run

The gearbox cells, the pads and the crossings were not timed here. The routed skew of the Gray pointers and of the snapshot data has not been extracted, and the DELAYF step and range have not been checked against a board.
