# Shell clocks out of context

The routed L2 images of run `pnr-r4` missed 120 MHz on rx_clk and tx_clk, and on sram_clk on two of four seeds, on paths whose routing was about three quarters of the delay: a lane's slip flag into the delay sweep (`u_align.u_delay.placing`, 9.65 ns), the transmit reset into the reply FIFO's read pointer (9.56 ns) and SRAM B's stage valid flag into its room flag (8.52 ns). On one seed the crossing check also failed, because SRAM A's port reset reached the I/O registers of all 36 data pins from one flip-flop in 7.03 ns against the 6.31 ns phase budget.

The receive fabric, the transmit fabric and one SRAM port were each synthesized alone and placed and routed by nextpnr-ecp5 for the LFE5U-85F, CABGA554, speed grade 7, with `--out-of-context` and seeds 1 and 2 side by side, every clock held a third above its rate (160 MHz for rx_clk, tx_clk, sram_clk and capture_clk). The command is `tb/unit/link/ooc.sh <rx|tx|sram> 1 2`. The SRAM port has no pads out of context, so its DQ registers stay in the fabric and the forwarded clock's ODDRX1F is left out. The figure for the hop from sram_clk into capture_clk is therefore not the one at the pins.

## Changes

The async FIFO now blocks each side from a register, which takes the side's own reset flags a cycle ahead and the other side's flag a cycle late, and registers the full flag beside the room. The read side compares the Gray pointers directly. The pointer clear still takes the other side's flag directly, so it overrides a move in the cycle before the block. This is safe only while the other side's pointer clear reaches the compare a cycle after the flag, which a simulation check in the FIFO now tests in every simulation.

In the receive calibration the lanes are sampled and compared a cycle before they are judged, the tap's figures are registered, and while placing each lane counts its centre down to zero instead of comparing it with the shared tap. The lanes and the calibration restart from five registered copies of the restart, the lane phases are gathered per group of four, and the framer finds frame starts and the sequence match a cycle ahead. The transmit CRC folds its data terms a cycle ahead. Each fast domain's reset synchronizer is driven by a request flop instead of a LUT. The SRAM port counts its items in flight in a register, and each group of nine data pins takes its own copy of the pin reset on capture_clk.

## Results

Before is the tree of commit ccb352b. After is the tree of commit 8e4ab5f for the receive side and of commit ca6c756, which differs from it only in the receive aligner, for the transmit side and the SRAM port.

| Unit | Clock | Target (MHz) | Before, seed 1 / 2 | After, seed 1 / 2 |
|---|---|---|---|---|
| le_link_rx_fabric | rx_clk | 160 | 123.5 / 122.7 | 164.1 / 170.0 |
| le_link_tx_fabric | tx_clk | 160 | 133.8 / 137.3 | 140.2 / 142.4 |
| le_sram_port | sram_clk | 160 | 156.8 / 158.9 | 175.0 / 192.4 |
| le_sram_port | capture_clk | 160 | 378.5 / 457.9 | 313.5 / 208.9 |
| le_sram_port | sram_clk to capture_clk | | 5.46 / 6.06 ns | 3.64 / 5.50 ns |

Every core_clk and mgmt_clk figure passes its target in both trees. The worst paths before the changes were these:

```
rx:   Source u_align.u_delay.signature_TRELLIS_FF_Q_90.Q ... Source u_align.u_delay.placing_TRELLIS_FF_Q.DI
      2.12 ns logic, 6.02 ns routing
tx:   Source u_txq.wr_bin_at_rd_TRELLIS_FF_Q_6.Q ... Source u_txq.rd_gray_TRELLIS_FF_Q_4.LSR
      2.48 ns logic, 4.99 ns routing
sram: Source stage_valid_TRELLIS_FF_Q_1.Q ... Source room_ok_TRELLIS_FF_Q.DI
      2.66 ns logic, 3.72 ns routing
```

The receive side is now limited inside a lane's aligner (slip or block position to the block counter's enable, 1.50 ns logic and 4.38 to 4.59 ns routing), and the SRAM port by the enables of its head register and of the request FIFO's read pointer. The transmit side is held by the block RAMs' outputs, which have no register, into the fabric (5.05 ns clock-to-output of the reply FIFO's and the replay buffer's EBRs, 7.02 to 7.13 ns in all), as in run `ooc-link`. It meets 120 MHz but not 160.

| Unit | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| le_link_rx_fabric | 3,344 | 3,243 | 2,845 | 3,155 |
| le_link_tx_fabric | 2,066 | 2,048 | 1,299 | 1,368 |
| le_sram_port | 405 | 384 | 938 | 953 |

## Training

The longer calibration moved the flow image's link testbench run of seed 1 so that the receive side locked after the S nibble of a training block. The transmit side then left training at the end of that block without ever sending S = 1, and the host waited in training while the device resent its frames, until the run's time limit. The main tree fails in the same way when each calibration step is made two cycles longer. The transmit side now leaves training only after two whole blocks have carried S = 1.

## Not run

Neither image was placed and routed with these changes, so the routed figures of the shell clocks and the crossing check of the new reset copies are not known. The crossing inventory was matched against the synthesized netlists of both images, with every crossing listed and every row found, but without a routed report no bound was checked.
