# pnr-r15: first routes of the reworked reply repair

`make synth`, then `make pnr` for L2 and flow seed 1, unlocked, on the RTL of commit d6e2fa6 (the reply repair's rework in the transmit and receive framers, run `link-repair`), with the Makefile's defaults (`FLOORPLAN=tiles`, `HOLD_MOVE=1`, three threads each). Both started at 21:05 beside a release-set run.

## L2 seed 1

Every clock meets its setup target. All figures are routed MHz:

| core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk |
|---|---|---|---|---|---|---|
| 84.44 | 154.39 | 124.69 | 152.93 | 123.37 | 199.96 | 253.94 |

The routed crossing check reported 0 faults. The hold check failed on one path:

```
   1. slack -0.006 ns  mgmt_clk (posedge) -> mgmt_clk (posedge): arrival 0.752, capture clock 0.150, hold 0.308, edge gap 0.000
          0.528  u_shell.u_regs.store_address_TRELLIS_FF_Q_2/Q (TRELLIS_FF)
          0.698  u_shell.u_regs.store.0.7$RAMW_SLICE/C0 (TRELLIS_RAMW)
```

This path runs from a write-address flop of the register port's store into its LUT RAM's write port. It failed by the same 0.006 ns on one flow route of run `pnr-r9`. The pre-route move handles only DIB flops, so nothing keeps such a flop out of the RAM's own slice. Every other clock's worst hold slack was 0.092 ns (capture_clk 0.375 ns).

## flow seed 1

The static placer reached 9.8 % logic overlap and started strict legalisation at 21:17. It was still legalising at 21:52, with no further log line, and was stopped. Every one of the 14 earlier static-placer runs on this floorplan with the pre-route move placed (rounds `pnr-r13` and `pnr-r14`), eight of them of the flow image. The cause was not found.

## Not run

No locked route and no other seed ran on this RTL.
