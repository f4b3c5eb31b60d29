# rx-margin: the receive clock's margin in the full image

In run `pnr-r16` rx_clk reached 121.40 MHz on the L2 reference and 124.15 to 124.81 MHz on the locked routes, while the receive fabric alone reaches 165 to 167 MHz (run `ooc-rx-r16`). The limit is placement, not logic depth. The reference's placement shows why. The receive framer's 2,989 cells span rows 8 to 83 of the link's region, which is 26 columns wide and 83 rows tall, and the worst path ran from `in_sequence` (X15/Y57) through the `held` term (X17/Y47) and the count and discard term, which the placer had put beside the count flops at X17/Y18, next to the counter snapshot, and back to `nak_pending` (X15/Y49). The count and the nak shared one term, so the nak's path followed the counts across 30 rows.

A longest-path trace of the reference's SDF (each rx_clk endpoint's latest arrival, clock skew and setup left out) gave the next paths, all from the lane aligners of lanes 0 to 6, whose gearbox registers lie by their pins in rows 11 to 56 while the aligners lie in rows 60 to 90:

```
 8.237 u_framer.nak_pending CE     from u_framer.in_sequence         levels 5
 7.286 g_lane[0].u_lane.blocks CE  from u_phy.lane_bits             levels 5
 6.973 u_framer.ack_gap CE         from u_framer.verdict_ack         levels 6
```

## Attempts

All three are L2 seed 1 without the lock, with the Makefile's defaults and two threads each.

| Attempt | Change | rx_clk | Worst rx_clk path | Other clocks |
|---|---|---|---|---|
| pnr-r16 reference | | 121.40 | verdict to `nak_pending`, 5.9 ns routing | met |
| A1 (commit 0284d63) | sequence and epoch in one register, the nak set a cycle after the verdict, the lane's gearbox bits registered again | 132.05 | the new lane register, placed by the pins, 3.2 ns to the pattern check | core 88.62, tx 149.43, hold met |
| B (A1 and a floorplan) | the link region split into a transmit box (rows 8 to 45) and a receive box (rows 46 to 90) | not routed | strict legalisation gave no line for 25 minutes and was stopped | |
| A2 (commit d95173f) | A1's framer, and the block search and pattern checks a cycle behind the data instead of the second lane register | 145.92 | the receive FIFO's room from its reset, 6.85 ns | core 86.36, tx 152.77, sram 153.35; hold missed by 0.073 ns |

A1 met 132 MHz by 0.05 MHz, and its lane register added a word cycle to every request. The placer put that register by the pins, so the long route stayed in front of the pattern check. B's receive box would have been 96 % full and the transmit box 107 % full if the free cells spread evenly (`make regions`), and the static placer's legaliser stalled as it did on the unlocked flow seed 1 of runs `pnr-r15` and `pnr-r16`. A2 keeps the data path as it was and moves only the lane's search and checks a cycle later, on registered copies of the window and the block counter, so a lane records the same slip and cycle. Its worst path is a FIFO room compare. In the trace the drain address (6.53 ns), the note queue's fill flag (6.47 ns) and the acknowledgement merge (6.46 ns) follow, and no lane's check exceeds 6.18 ns:

```
clk-to-q 0.46  u_framer_rst
routing  1.901 u_rxq.wr_in_reset_LUT4_Z
routing  0.976 u_framer.room_ok_..._CCU2C
routing  1.276 u_framer.room_ok_TRELLIS_FF_Q_DI_LUT4_Z
```

With A2 the CI and reset scenarios pass with every latency figure as before (`make -j3 sim-ci sim-resets` on commit d95173f). A1's extra word cycle had moved the worst figures of the reset set by -134 to +200 ns.

A2 missed hold on one path. A receive queue entry flop, fed through DI by the shell's buffer LUT, was left by the pre-route hold pass in the row beside an EBR row and reached the queue's DIB3 in 77 ps:

```
1. slack -0.073 ns  rx_clk (posedge) -> rx_clk (posedge): arrival 1.105, capture clock 0.650, hold 0.228
      1.028  u_framer.rxq_entry_TRELLIS_FF_Q_133/Q (TRELLIS_FF)
      1.105  u_rxq.mem.0.1/DIB3 (DP16KD)
hold move: 1082 DIB flops, 894 moved, 14 left
```

The pass left every flop fed through DI, because the LUT beside it would have to move too. It now moves such a flop together with its LUT, when the LUT is a logic LUT with no other load, to the nearest slice where both sites are free two or more rows from the EBR rows. The release reference is routed with it (run `pnr-r17`).

## Not run

A1 and A2 were not routed with the shell locked, and the flow image was not routed on either. The trace above takes the SDF's slow delays and leaves out clock skew and setup, so its figures are not slacks.
