# Response merge return buffers

In the routed L2 images of run `pnr-r4`, 18 core_clk endpoints at the SRAM return FIFOs' read pointers arrived at up to 19.42 ns, because the merge popped each FIFO only after both FIFOs' heads, the epoch compare and the transmit room had been decided. The merge now keeps a two-entry buffer behind each return FIFO and pops on that buffer's count alone. The LUT RAM FIFO registers its valid flag, the transmit room and the permission to take a reply are registered, and the ECC syndrome and correction take a register stage each. A reply leaves the merge one core cycle later, so the latency budget of the merge and transmit FIFO rises from 75 ns to 90 ns.

## Transmit credit

With the room registered and the permission registered from that copy, a take shows in `room_seen` six cycles later under the two-cycle room lag of the specification. When the permission is registered, the takes of the last five cycles and the take of the same cycle are therefore unseen. The first version of the change counted only four earlier takes. The core unit testbench did not notice, because its transmit queue model showed the room one cycle after a push, which is the lag of the present FIFO. The model now shows the room two cycles after a push and fails on a push into a full queue. With it the four-take version failed the back-pressure phase:

```
core_l2 error at 19114000 ns: reply pushed with no transmit room
core_l2: 7 passed, 2 failed
```

The five-take version passes, and so does the merge of commit ccb352b, which counted its pops against the room directly.

## Out-of-context timing

`flow/ooc_bank.sh merge 0 <seed>` was run once per seed on commit ccb352b and on the change. The merge was also placed together with two 16-entry return FIFOs, written at `sram_clk`, in a wrapper that is not kept in the tree, with `core_clk` at 100 MHz and `sram_clk` at 160 MHz.

| Unit | Tree | LUT4 | FF | Fmax seed 1 / 2 / 3 (MHz) |
|---|---|---|---|---|
| le_merge | ccb352b | 545 | 419 | 136.4 / 136.7 / 129.8 |
| le_merge | change | 632 | 771 | 161.0 / 154.4 / 159.8 |
| le_merge and return FIFOs, core_clk | ccb352b | 633 | 565 | 135.1 / 134.4 / not run |
| le_merge and return FIFOs, core_clk | change | 752 | 909 | 161.2 / 160.2 / not run |

`sram_clk` reached 168.7 and 172.4 MHz with the change and 172.5 and 175.6 MHz before it. The worst core_clk path with the FIFOs is now the ECC correction into the `decoded` register (1.86 ns logic, 4.35 ns routing on seed 1). Before the change it ran from the checked item through the reply select into `txq_reply` (1.92 ns logic, 5.49 ns routing).

## Planted faults

| Fault | Caught by |
|---|---|
| the valid flag kept on a pop (`filled <= filled_kept`) | the registered-valid assertion in `tb/unit/common/run.sh`, LUT RAM branch, Icarus and Verilator |
| a pop while the buffer is full | the core unit testbench: `reply for tag 24, which is not outstanding` |
| a take that ignores the permission | the core unit testbench: `reply pushed with no transmit room` |
| mutant row 5, a pop without a valid return | the smoke scenario: `reply for tag 0, which has no request outstanding` |

Mutant row 3 was moved to the correction's new line and is still caught by lint only.

## Failed and unchecked

The change was not placed in the full image, so the 19.42 ns path has not been measured again. `make tb-icarus` stops at `le_bank_ebr.sv` line 94, a part select of a function result that Icarus does not parse, which predates this change. The registered valid flag copies the next state of the read side's hold logic, so a change to that logic must change `rd_open` as well, and the assertion will show a mismatch in simulation.
