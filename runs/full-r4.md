# full-r4: the first make full on the 128-entry note queue, stopped

`make full PNR_THREADS=2 FULL_SIM_JOBS=3` from a clean clone at df6ce8e, the RTL whose transmit
framer takes owed error replies only while the reply queue is empty and whose note queue holds 128
entries in four DP16KDs.

## Reference stall

The L2 reference route (seed 4, unlocked) placed and then sat in the static placer's strict
legaliser, as seeds 1 and 2 had on the release 1.1 netlist (run `full-r1`):

    Info: Strict legalising 61851 cells...

Its log had not grown for 25 minutes, so the run was stopped with its simulations. A stack of the
process showed only its main thread busy, inside nextpnr without symbols. The legaliser's loop was
not looked into further. The excerpts of two upstream threads on a strict legaliser that never
ends (nextpnr issue 1062 on ECP5 and pull request 1768 on Xilinx) were read, and neither names a
cause that was checked here.

## Seeds on the same netlist

L2 seeds 1, 2, 3, 5 and 6 were then placed unlocked side by side in a scratch build. All five left
the legaliser within minutes. Seeds 1 and 3 routed:

| Seed | rx_clk | tx_clk | sram_clk | core_clk |
|---|---|---|---|---|
| 1 | 124.67 | 154.13 | 159.85 | 88.19 |
| 3 | 119.16 FAIL | 137.12 | 168.18 | 86.30 |

Routed MHz against 120 (link and SRAM clocks) and 75 (core_clk); release 1.1 had rx_clk at 151.84
to 156.49 MHz. Both rx_clk critical paths ran from the receive framer's verdict terms through
`accept`, whose LUT sat at y 26 to 27, between the framer in rows 45 to 64 and the counter adders
beside the register port at y 15, which `accept` feeds through the `count` register:

```
routing  1.75  4.62 Net u_shell.u_link_rx.u_fabric.u_framer.room_ok_LUT4_A_Z[1] (15,45) -> (10,26)
logic    0.21  4.83 Source u_shell.u_link_rx.u_fabric.u_framer.accept_LUT4_Z.F
routing  2.69  7.52 Net u_shell.u_link_rx.u_fabric.u_framer.accept (10,26) -> (7,64)
```

Fix (commit b3557d6): `le_link_snap` registers its count events before the adders, so the count
flops can sit between and `accept` stays with the framer.

## Seeds on the fixed netlist

L2 seeds 1 to 6 again, unlocked, on b3557d6. Seed 4 sat in the strict legaliser once more (61879
cells) and was stopped, and seed 6 was stopped while routing, once the others had finished:

| Seed | rx_clk | tx_clk | sram_clk | core_clk | hold, crossings |
|---|---|---|---|---|---|
| 1 | 160.18 | 160.08 | 164.80 | 91.74 | 0 faults |
| 2 | 168.92 | 149.16 | 154.70 | 92.83 | 0 faults |
| 3 | 166.25 | 153.30 | 166.42 | 93.36 | 0 faults |
| 5 | 161.03 | 148.15 | 161.84 | 89.52 | 0 faults |

The reference moved to seed 1 (`REF_SEED ?= 1`), which left the most tx_clk margin. Seed 4 stays
among the locked L2 routes, because the locked placement legalises a different problem: seeds 1
and 2, which stalled unlocked in run `full-r1`, placed locked in run `full-r3`.
