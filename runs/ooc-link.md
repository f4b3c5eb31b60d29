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

## Transmit block RAMs read through their output registers

These runs are of the tree of commit eb6bc87, against the tree of commit 9cc6db7 before it, with the same command and targets as above (`tb/unit/link/ooc.sh tx <seed>`). Before the change every seed was limited by the replay buffer's block RAM, whose array output went through a LUT into a plain register in the fabric:

```
Info:   clk-to-q  5.05  5.05 Source u_framer.replay_ram.0.0.DOB17
Info:      setup  0.00  7.23 Source u_framer.r_replay_TRELLIS_FF_Q_35.DI
Info: 5.25 ns logic, 1.97 ns routing
```

A DP16KD's output register has a clock-to-output of 0.81 ns against 5.03 ns for its array output (speed grade 7), but yosys never infers it, so the two transmit RAMs are now DP16KD instances of `le_block_ram` with the output register on. The reply queue's read side moves its word from the RAM's latch into the output register as a second pipeline stage, and the framer's own holding register is gone, so the queue adds no cycle. The replay buffer is read with the gearbox stage's registered address, written a cycle later, and the resent word is selected into a register of its own before the CRC stage, which adds one `tx_clk` cycle to every reply frame. The staged reply count became a thermometer code, so the space for two replies comes from shifts rather than an adder, and the gearbox shift became one of five byte offsets held one-hot, which removed a 6-bit barrel shifter in front of the replay buffer's data pins.

| Step | tx_clk seed 1 / 2 / 3 | Limit of seed 1 |
|---|---|---|
| commit 9cc6db7 | 137.04 / 138.35 / 140.67 | replay buffer array output |
| output registers, thermometer count | 141.08 / not run / not run | gearbox shift into the replay buffer's data pins |
| one-hot shift, buffer written a stage later | 142.31 / 153.35 / not run | read address from the framing stage to the RAM, 5.34 ns routing |
| read with the gearbox address, select stage | 165.86 / 155.40 / 167.56 | reply queue's read pointer into its registered valid flag |

The last row is the committed tree. Seed 2 misses 160 MHz by 0.19 ns, and seed 3 meets it by 0.28 ns. A working tree with the same logic, which differed only in how the FIFO source was arranged, gave 169.52, 172.98 and 164.55 MHz, so the spread between seeds is mostly placement. The worst paths of seeds 2 and 3 run in the replay window:

```
seed 2  send_seq -> frame kind -> count              1.50 ns logic, 4.93 ns routing, 6.43 ns
seed 3  note_distance -> advance, behind -> send_distance reset   2.06 ns logic, 3.90 ns routing, 5.97 ns
```

| Unit | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| le_link_tx_fabric, commit 9cc6db7 | 2,185 | 120 | 1,518 | 5 |
| le_link_tx_fabric, commit eb6bc87 | 1,969 | 120 | 1,351 | 8 |

The 18-bit mode takes five EBRs for the reply queue's 84-bit entries and three for the 48-bit replay words, three more than the 36-bit mode. core_clk (187 to 208 MHz) and mgmt_clk (257 to 301 MHz) pass on every seed of both trees.

## Replay window registered

These runs are of the tree of commit 1cb27bc, with the same command. The worst paths of commit eb6bc87 ran through the replay window's compares into the send pointer. An acknowledgement now passes a stage of its own, where its distance is compared with the window as the window will stand in the next cycle, and it is applied from those registered results. The next note waits until the acknowledgement has been applied, so neither the base nor the distance can be stale. The replay timeout is registered a cycle ahead of the timer, the send pointer's catch-up with the newest frame is a register chosen among three compares of flops, and the reply queue keeps its next Gray read pointer in a register. A simulation check compares each registered flag with the expression it replaces, and each was seen to fail with a planted fault.

| Tree | tx_clk seed 1 / 2 / 3 | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|
| commit eb6bc87 | 165.86 / 155.40 / 167.56 | 1,969 | 120 | 1,351 | 8 |
| commit 1cb27bc | 182.85 / 189.04 / 179.31 | 2,008 | 125 | 1,392 | 8 |

Every seed now meets 160 MHz, the worst by 0.67 ns. The limits are the transmit CRC and the reply queue's valid flag:

```
seed 1  s_first -> crc data terms -> high_part              1.50 ns logic, 3.97 ns routing, 5.47 ns
seed 2  crc -> crc                                          1.71 ns logic, 3.58 ns routing, 5.29 ns
seed 3  u_txq rd_gray_ahead -> compare -> filled            1.50 ns logic, 4.08 ns routing, 5.58 ns
```

core_clk (157 to 194 MHz) and mgmt_clk (244 to 281 MHz) pass on every seed.

## Full routes

The tree of commit b4508a2, whose RTL is that of commit 1cb27bc, was routed once in each image (`make BUILD=... PNR_THREADS=2 SEED=1 <build>/pnr/<image>-s1.config`, `FLOORPLAN=split`). Runs KE and KG of run `pnr-r6` are the same images and seed on commit 42686d4, routed with three threads.

| Image | tx_clk | rx_clk | sram_clk | core_clk | Crossings | tx_clk in run pnr-r6 |
|---|---|---|---|---|---|---|
| L2 | 131.94 | 137.80 | 147.19 | 60.72 | 0 faults | 121.30 (KE) |
| flow | 128.09 | 128.57 | 138.27 | 55.56 | 0 faults | 130.74 (KG) |

Every shell clock meets 120 MHz in both, and both images take 142 EBRs. core_clk stays short of 75 MHz, and below the 67.46 and 58.48 MHz of runs KE and KG. The worst tx_clk paths are almost all routing. In L2 it runs from the gearbox shift into the bits left over, and in the flow image from `framing` through the intake and the reply queue's fetch into a clock enable of its block RAM, the path that run `shell-full` found on seed 2, now with 0.5 ns to spare:

```
L2    u_framer.g_shift -> u_framer.left                        1.08 ns logic, 6.49 ns routing
flow  u_framer.framing -> u_txq.g_block_out.u_ram.g_slice[4].ram.CEB   1.38 ns logic, 6.43 ns routing
```

No other seed was routed.

## Acknowledgement stage with the tag map

These runs are of the tree of commit d8dcb4a, against the tree of commit 738070f before it, with `tb/unit/link/ooc.sh tx 1 2 3` and `tb/unit/link/ooc.sh rx 1 2 3`. The merge of the retrain work (commit 738070f) took the transmit framer without the acknowledgement stage, the registered replay timeout and the catch-up flag of commit 1cb27bc. Commit d8dcb4a puts them back beside the tag map. The next note now waits while an acknowledgement is in either stage and for one cycle after it is applied, so that the map's registered ready flag shows the moved base before more tags are taken. The exchange is taken from the stage and sets the catch-up flag directly, because no data frame leaves between a retrain and the exchange. A simulation check asserts that condition at every exchange.

| Tree | tx_clk seed 1 / 2 / 3 | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|
| commit 7f876fe (run `link-retrain`) | 157.11 / 154.44 / 150.94 | 6,657 | 163 | 116 | 3,116 | 8 |
| commit 738070f | 141.92 / 158.48 / 141.26 | 6,676 | 168 | 116 | 3,127 | 8 |
| commit d8dcb4a | 156.99 / 146.78 / 149.88 | 6,714 | 172 | 116 | 3,159 | 8 |

No seed meets 160 MHz on either tree. On commit 738070f seed 3 was limited by the window path that the stage removes, and seeds 1 and 2 by the map's owed-tag head:

```
seed 1  u_map.head_bits -> u_map.head_bits (CE)            1.71 ns logic, 5.34 ns routing, 7.05 ns
seed 3  send_distance -> advance, behind -> send_distance (LSR)   2.06 ns logic, 5.01 ns routing, 7.08 ns
```

On commit d8dcb4a none of the three worst paths passes through the replay window. Each runs through logic the port did not change, and each is mostly routing:

```
seed 1  u_map.clear_next -> read_done -> u_map.clear_next (CE)     1.29 ns logic, 5.08 ns routing, 6.37 ns
seed 2  u_framer_rst -> u_txq out_open, fetch -> u_txq RAM (CEB)  1.17 ns logic, 5.64 ns routing, 6.81 ns
seed 3  needs_two -> u_map slot_used -> fill_next -> staged_fill  1.50 ns logic, 5.17 ns routing, 6.67 ns
```

A first version of the port compared the catch-up flag with a next frame number that the exchange could also move. It reached 160.72, 153.30 and 150.15 MHz, and its seed 1 was limited by that compare (`exchange_q` through the next number into `caught_up`, 1.71 ns logic, 4.51 ns routing). The committed tree takes the exchange out of the compare, and its lower figures on seeds 1 and 2 come from the paths above, so the difference between the two versions is placement. The transmit fabric is now three times its size before the map, and its routing spread, not its logic depth, keeps it under 160 MHz.

The receive fabric did not change. It reached 174.73, 170.91 and 167.59 MHz on seeds 1 to 3 (3,460 LUT4, 314 CCU2C, 54 DPR16X4, 3,585 FF, 6 EBR), with core_clk 174 to 185 MHz and mgmt_clk 267 to 280 MHz. core_clk (167 to 182 MHz) and mgmt_clk (266 to 281 MHz) of the transmit fabric pass on every seed.

The link unit testbench passes seeds 1 to 5 and the flow image's seeds 1 to 3 on commit d8dcb4a, and all 20 planted faults of `tb/unit/link/mutants.py` are caught on seeds 1 to 3. The fault `start_step_after_rewind` fails the directed rewind case on each of seeds 1 to 5 when run alone. The full-device routes were not run on this tree.

## Ports out of context

nextpnr inserts no I/O cells out of context and times no path that starts or ends at a top-level port, so every figure here is register to register inside the unit. The paths from the note queue's LUT RAM in the receive fabric to `note_distance`, from the reply FIFO's write side in the core to the queue's RAM, and from `word` to the serializers are timed only in the full-device routes. No logic was moved onto such a path by this change.

## Edge clocks

A first placement with pins (four receive lanes on banks 6 and 7, one ECLKSYNCB and one CLKDIVF) routed without an ECLKBRIDGECS, because nextpnr promoted the one edge clock to both banks:

```
Info: Promoted 'eclk' to bank 6 ECLK0.
Info: Promoted 'eclk' to bank 7 ECLK0.
```

Which index each net takes depends on the order in which nextpnr meets the cells, so the receive clock now passes an ECLKBRIDGECS with its CLK1 input open, which puts it on edge clock 1 of both banks in the shell's placement.

## Not run

The gearbox cells, the pads and the crossings were not timed here. The routed skew of the Gray pointers and of the snapshot data has not been extracted, and the DELAYF step and range have not been checked against a board.

## Receive fabric after the reply repair's rework

`tb/unit/link/ooc.sh rx 1 2 3` on the RTL of commit d6e2fa6 (run `ooc-rx-r16`), whose receive framer queues a header's acknowledgement and gap in one note and repeats a `nak` only after `NAK_AGAIN`:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| rx_clk | 160 | 165.78 | 165.13 | 167.48 |
| core_clk | 100 | 218.53 | 197.08 | 191.35 |
| tx_clk | 160 | 182.32 | 201.53 | 202.35 |
| mgmt_clk | 66.67 | 297.09 | 271.96 | 293.08 |

The fabric takes 3,485 LUT4, 54 DPR16X4, 3,607 flip-flops and 6 EBRs. Out of context rx_clk keeps its third of margin, while the full images of run `pnr-r16` reach only 121.40 to 124.81 MHz. Their worst path, through the framer's drain, discard and nak logic, has 5.9 ns of routing across the link's region, which is 26 columns wide and 83 rows tall, so the loss is in the placement of the locked shell rather than in the logic.
