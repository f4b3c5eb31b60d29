# Link shell out of context

The receive and transmit fabrics (`le_link_rx_fabric`, `le_link_tx_fabric`) were each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed by nextpnr-ecp5 0.11 for the LFE5U-85F, CABGA554, speed grade 7, with `--out-of-context` and seeds 1, 2 and 3 side by side. Every clock is held a third above its rate: 160 MHz for `rx_clk` and `tx_clk`, 100 MHz for `core_clk` and 66.67 MHz for `mgmt_clk`. The command is `tb/unit/link/ooc.sh <rx|tx> 1 2 3`. It fails unless every seed prints a routed frequency line for every clock and each one meets its target.

The gearbox cells (ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F) are left out, because nextpnr places them only beside a top-level pad, and an out-of-context run has none:

```
ERROR: DELAYF 'g[3].dl' must be connected directly to top level input or output
```

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| le_link_rx_fabric | 2,661 | 191 | 38 | 2,390 | 6 |
| le_link_tx_fabric | 1,991 | 115 | 0 | 1,260 | 5 |
| link shell | 4,652 | 306 | 38 | 3,650 | 11 |

The estimate was 5,500 LUTs and 8 EBRs. The receive FIFO takes 6 EBRs because its entries are 197 bits wide (a pair of words, the first-pair flag and the epoch), the reply FIFO 3 for 84 bits, and the replay buffer 2 for 48 bits.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| rx | rx_clk | 160 | 113.2 | 111.7 | 106.6 |
| rx | core_clk | 100 | 133.7 | 165.6 | 139.9 |
| rx | tx_clk | 160 | 224.6 | 210.3 | 208.4 |
| rx | mgmt_clk | 66.67 | 309.0 | 290.3 | 295.0 |
| tx | tx_clk | 160 | 124.0 | 136.4 | 138.7 |
| tx | core_clk | 100 | 98.5 | 106.9 | 103.3 |
| tx | mgmt_clk | 66.67 | 319.3 | 302.4 | 297.8 |

Neither word clock meets 160 MHz, and the receive clock misses 120 MHz on all three seeds. The transmit side's `core_clk` misses 100 MHz on seed 1 and meets 75 MHz.

## Remaining limits

Every seed of the receive side is limited inside the receive FIFO's write side, from the synchronized read pointer through the Gray decode, the room subtraction and the full flag to the block RAM's write port:

```
Info:   clk-to-q  0.46  0.46 Source u_rxq.u_rd_ptr_sync.stage[0]_TRELLIS_FF_Q_15.Q
Info:      setup  0.23  8.84 Source u_rxq.mem.0.0.ADA2
Info: 2.78 ns logic, 6.05 ns routing
```

The transmit side is limited the same way on the reply FIFO's read side (read pointer to the block RAM's clock enable, 2.42 ns logic and 5.64 ns routing on seed 1), and its `core_clk` by the reply FIFO's room. The fix belongs to the FIFO: the synchronized pointer is decoded into a register and the room and full flag are computed from registers, one cycle late, which keeps the room conservative. A copy of the FIFO changed that way (not committed) gave 150.3 and 141.6 MHz for `rx_clk` (seeds 1 and 2) and 142.1, 143.0 and 138.5 MHz for `tx_clk`.

With that copy the transmit side is then limited by the replay buffer's block RAM, whose output has no register:

```
Info:   clk-to-q  5.05  5.05 Source u_framer.replay_ram.0.0.DOB1
Info:      setup  0.00  7.04 Source u_framer.r_replay_TRELLIS_FF_Q_19.DI
Info: 5.25 ns logic, 1.78 ns routing
```

A plain register already sits directly behind it, so 160 MHz needs the EBR's own output register, which yosys does not infer. The reply FIFO's read data comes from a block RAM in the same way.

## Changes between runs

The first build held all four clocks to 160 MHz. Its receive side ran at 52.7 MHz because the CRC was written as the bit-serial loop, which synthesis unrolled into a chain of 20 LUT levels that ABC did not rebalance (4.41 ns logic, 14.56 ns routing). The CRC is now one flat XOR per output bit, with the taps found at elaboration, and the 96 data bits are folded a cycle ahead in two halves, so only the 32 state bits remain in the loop. The frame verdict reads registered copies of the CRC check, the header and the slot tags, and the room checks use FIFO rooms a cycle old with a margin for the writes made meanwhile.

The transmit side first ran at 88.9 MHz, limited by the frame-start decision feeding the replay window arithmetic. Each frame's kind is now chosen a cycle ahead, a data frame's start moves the window pointers a cycle later, the window distances are kept in registers, slots are merged in a gearbox stage of their own, and the reply FIFO's output goes into a holding register before any logic.

| Step | rx_clk seed 1 | tx_clk seed 1 / 2 / 3 |
|---|---|---|
| first build, all clocks at 160 MHz | 52.7 | 88.9 / 90.0 / not run |
| flat CRC | 96.9 | |
| rooms and notes registered | 109.7 | |
| reply FIFO output held, staged replies in a ring | | 103.0 / 102.5 / not run |
| kind chosen ahead, gearbox stage | | 116.1 / 112.3 / not run |
| window distances in registers | | 133.6 / 129.3 / 129.1 |
| CRC data terms a cycle ahead, registered verdict | 113.2 | |
| plain register behind the replay RAM | | 124.0 / 136.4 / 138.7 |

The last step moved the transmit limit from the replay RAM to the reply FIFO, whose path depends on placement, which is why seed 1 fell.

## Edge clocks

A first placement with pins (four receive lanes on banks 6 and 7, one ECLKSYNCB and one CLKDIVF) routed without an ECLKBRIDGECS, because nextpnr promoted the one edge clock to both banks:

```
Info: Promoted 'eclk' to bank 6 ECLK0.
Info: Promoted 'eclk' to bank 7 ECLK0.
```

The link therefore instantiates no ECLKBRIDGECS. That placement chose ECLK0 in both banks, so which edge clock each direction gets in the full shell is still to be fixed by its constraints.

## Not run

The gearbox cells, the pads and the crossings were not timed here. The routed skew of the Gray pointers and of the snapshot data has not been extracted, and the DELAYF setting has not been checked against a board.
