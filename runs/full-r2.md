# full-r2: make full around the L2 seed 4 reference

`make full PNR_THREADS=2 FULL_SIM_JOBS=4` from a clean clone at 839b9bd, with the L2 reference on
seed 4 after run `full-r1`.

The reference routed and met every clock, and its configuration was byte for byte the one of the
exploratory seed 4 route of run `full-r1`. The three locked L2 routes met every clock. All four
locked flow routes missed core_clk:

| route | core_clk | rx_clk | tx_clk | sram_clk | result |
|---|---|---|---|---|---|
| L2 seed 4, reference | 94.69 | 152.28 | 147.45 | 157.95 | pass |
| L2 seed 1 | 80.26 | 158.45 | 147.71 | 160.38 | pass |
| L2 seed 2 | 83.63 | 151.31 | 150.33 | 166.53 | pass |
| L2 seed 3 | 77.12 | 150.97 | 149.81 | 161.60 | pass |
| flow seed 1 | 70.73 | 146.78 | 153.33 | 162.71 | miss |
| flow seed 2 | 73.64 | 150.31 | 151.91 | 161.68 | miss |
| flow seed 3 | 72.25 | 156.67 | 150.88 | 158.96 | miss |
| flow seed 4 | 69.19 | 149.01 | 150.51 | 163.72 | miss |

Routed MHz against 75 (core_clk) and 120. Three of the four flow routes failed on the same path,
from the receive queue's block RAM read into the core's unpack stage:

    clk-to-q  4.85  4.85 Source u_shell.u_link_rx.u_fabric.u_rxq.mem.0.5.DOA16
    ...
    setup     0.00 14.45 Source u_core.u_lanes.u_unpack.pair_copy_TRELLIS_FF_Q_9.M
    5.69 ns logic, 8.77 ns routing

Flow seed 2 failed on the core reset copy through the queue's `rd_in_reset` and `rd_valid` into
the same stage (13.58 ns, 11.87 ns of it routing). The paths existed before. Around the seed 1
reference of run `pnr-r17` the flow routes reached 79.74 to 81.73 MHz, and the new reference
places the queue's RAM further from where the flow core puts its unpack stage.

The run was stopped once the flow routes had missed, before its verdict and before the release
simulations had finished.

Fix: the receive queue is read through the block RAM's output register, which takes the 4.85 ns
RAM read off the path at the cost of one core_clk cycle (13.3 ns) on every request, and a block
RAM queue's valid flag is masked by the registered `rd_blocked` instead of the reset itself. The
next run is `full-r3`.
