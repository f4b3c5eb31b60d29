# full-r5: make full and make release on the release 1.2 shell

`make full PNR_THREADS=2 FULL_SIM_JOBS=3` from a clean clone at db6e1db, the RTL whose transmit
framer takes owed error replies only while the reply queue is empty, whose note queue holds 128
entries in four DP16KDs and whose link counters register their events once more, with the L2
reference on seed 1. `make release` then ran in the same clone, and `flow/io_budget.py` on its two
release routes. CI ran beside it (run `ci-r20`).

## Routes

Every route met every clock and hold and passed the routed crossing check (0 faults on each, 84
rows). Figures are routed MHz.

| Route | core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk |
|---|---|---|---|---|---|---|---|
| target | 75 | 120 | 120 | 120 | 50 | 50 | 120 |
| L2 s1, reference | 91.74 | 160.08 | 160.18 | 164.80 | 114.88 | 220.90 | 263.16 |
| L2 s2, locked | 88.64 | 156.91 | 163.27 | 166.25 | 116.84 | 219.93 | 263.16 |
| L2 s3, locked | 88.98 | 161.37 | 164.50 | 163.67 | 119.33 | 219.93 | 263.16 |
| L2 s4, locked | 87.96 | 159.97 | 159.72 | 159.54 | 117.33 | 219.93 | 263.16 |
| flow s1, locked | 86.07 | 157.06 | 164.12 | 166.44 | 119.01 | 219.93 | 263.16 |
| flow s2, locked | 77.51 | 155.86 | 169.58 | 161.86 | 119.69 | 219.93 | 263.16 |
| flow s3, locked | 84.02 | 155.47 | 168.98 | 164.80 | 114.50 | 219.93 | 263.16 |
| flow s4, locked | 90.18 | 161.86 | 170.07 | 163.32 | 115.09 | 219.93 | 263.16 |

The worst hold slack is 0.092 ns on every route. Against run `full-r3`, rx_clk rose from 151.84 to
156.49 MHz to 159.72 to 170.07 MHz and tx_clk from 137.57 to 148.37 MHz to 155.47 to 161.86 MHz,
once the counters' events were registered (run `full-r4`). core_clk keeps 17.3 to 22.3 % margin in
L2 and 3.3 to 20.2 % in flow, where seed 2 reached 77.51 MHz against the release 1.1 routes' 85.73
at worst. L2 seed 4, whose unlocked placement never left the strict legaliser, placed locked.

`make full` passed (exit 0), in 87 minutes from the clean clone beside CI:

```
l2: release seed 1 pass, 3 of 3 other seeds pass
flow: release seed 4 pass, 3 of 3 other seeds pass
shell: 28 pairs of the 8 passing routes compared, 28 equal
  pnr/l2-s1 against locked/flow-s4: shell cells: 22469 and 22469, 0 placed differently, 165 pads, 258 pin tiles and 11 clock tiles compared
PASS
model and sim-full: pass
```

![L2 seed 1, the reference](img/full-r5-l2.png)
![flow seed 4, locked](img/full-r5-flow.png)

## Models and simulations

`make model` passed every configuration and caught every planted mutant. `make sim-full` passed all
twelve scenarios with the 2,000 ns limit for every request that no window crossed:

| Scenario | Rate (M/s) | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|
| l2-uniform | 120.00 | 1,763 / 1,111 | PASS |
| l2-zipf | 120.00 | 1,828 / 1,120 | PASS |
| flow-uniform | 75.00 | 1,761 / 1,095 | PASS |
| flow-zipf | 75.00 | 1,748 / 1,095 | PASS |
| l2-hot1 | 120.00 | 1,147 / 1,092 | PASS |
| flow-hot1 | 75.00 | 1,094 / 1,083 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 1,153 / 1,086 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 1,153 / 1,086 | PASS |
| l2-hot2-mixed | 120.00 | 1,474 / 1,304 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 2,018 / 1,984 | PASS, no latency limit |
| l2-long-retrains | 117.72 | 47,632 / 1,147 | PASS |
| flow-long-retrains | 74.10 | 46,508 / 1,098 | PASS |

l2-zipf rose from 1,760 to 1,828 ns against run `full-r3`, within its limit. Its cause was not looked
into. The scenario has a bad request frame and a bad reply frame, whose repair crosses the note
queue, now two tx_clk cycles longer. The long-retrain runs' worst figures are requests in flight
across a retrain, whose error replies now take only free reply slots.

## Release

```
commit db6e1dbddba87d4da4d1acaae3a42f809a500b9f, tree clean
reference pnr/l2-s1 (seed 1)
  l2.bit 1575858 bytes sha256 0c14adc487853fa0695c29d56aa2987e721788f28d5d5625407f344981f7503c
  flow.bit 1671569 bytes sha256 6fedfc2bec5c75fd95bfc9a942dca9d115a960d1de2b1777a161d18ba6e4fd5c
shell pnr/l2-s1 against locked/flow-s4: 22469 cells, 165 pads, 258 pin tiles, 11 clock tiles, 0 differ
```

Both images use 151 EBRs, four more than release 1.1, for the note queue. No second clean clone
was built, so byte-for-byte repeatability rests on the reference route, which gave the same
figures as the scratch route of the same seed and netlist in run `full-r4`.

## Register port budget

`flow/io_budget.py` on the two release routes first gave MISO -0.35 ns of setup at the host. It
had taken each figure over both routes before asking whether `first_bit` masks the ready logic, and
so joined the L2 route's unmasked ready logic (9.87 ns to the pad) with the flow route's longer
ready path (11.01 ns), which that route masks. The budget is now judged per route (commit a206b70),
and the SPI figures still differ between the images, by up to 1.15 ns, so `make io-budget` fails as
before.

| Quantity | full-r3 | full-r5 |
|---|---|---|
| MOSI setup margin | 2.25 ns | 1.92 ns |
| CS# recovery margin before the first rising edge | 0.62 ns | 1.00 ns |
| MISO setup margin at the host | 1.84 ns | 0.79 ns |
| MISO hold margin at the host | 10.74 ns | 11.04 ns |
| MISO after the host's rising edge | 11.24 to 16.66 ns | 11.54 to 17.71 ns |

The LVDS figures are unchanged.
