# full-r3: make full and make release on the new shell

`make full PNR_THREADS=2 FULL_SIM_JOBS=4` from a clean clone at 5366033, the RTL with the async
FIFO's reset handshake, the lock status copies and the receive queue read through its block RAM's
output register, and the L2 reference on seed 4. `make release` then ran in the same clone, and
`make io-budget SEED=4 IO_FLOW_SEED=4` on its two release routes.

## Routes

Every route met every clock and hold and passed the routed crossing check (0 faults on each).
Figures are routed MHz.

| Route | core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk |
|---|---|---|---|---|---|---|---|
| target | 75 | 120 | 120 | 120 | 50 | 50 | 120 |
| L2 s4, reference | 89.12 | 137.57 | 151.84 | 167.73 | 99.78 | 190.26 | 263.02 |
| L2 s1, locked | 87.57 | 142.03 | 156.49 | 165.26 | 100.53 | 184.43 | 267.24 |
| L2 s2, locked | 86.47 | 145.60 | 153.42 | 172.80 | 100.19 | 185.60 | 263.02 |
| L2 s3, locked | 88.98 | 141.62 | 155.98 | 157.93 | 98.95 | 185.60 | 261.78 |
| flow s1, locked | 88.90 | 144.63 | 153.78 | 168.63 | 97.37 | 186.71 | 267.95 |
| flow s2, locked | 87.20 | 146.39 | 156.18 | 161.11 | 98.74 | 191.42 | 263.02 |
| flow s3, locked | 89.65 | 141.60 | 153.42 | 168.27 | 98.70 | 185.98 | 267.24 |
| flow s4, locked | 85.73 | 148.37 | 151.84 | 171.35 | 98.36 | 190.26 | 268.67 |

The worst hold slack is 0.092 ns on every route. Against run `full-r2` the flow routes gain 12 to
17 MHz of core_clk: the path from the receive queue's RAM into the unpack stage, which failed three
of them, now starts at the RAM's output register. core_clk keeps 14.3 to 19.5 % margin in flow and
15.3 to 18.8 % in L2, and rx_clk 26.5 to 30.4 %. The reference route is byte for byte the same
configuration as the exploratory seed 4 route on the same netlist (run `full-r1`), so the route is
repeatable from a clean checkout.

`make full` passed (exit 0), with all eight routes passing and all 28 shell pairs equal:

```
l2: release seed 4 pass, 3 of 3 other seeds pass
flow: release seed 4 pass, 3 of 3 other seeds pass
shell: 28 pairs of the 8 passing routes compared, 28 equal
  pnr/l2-s4 against locked/flow-s4: shell cells: 22602 and 22602, 0 placed differently, 165 pads, 258 pin tiles and 11 clock tiles compared
PASS
model and sim-full: pass
```

The whole run took 67 minutes from the clean clone, on two threads per route beside CI and other
simulations. The last route finished after 56 minutes, and the two long release simulations set
the end.

![L2 seed 4, the reference](img/full-r3-l2.png)
![flow seed 4, locked](img/full-r3-flow.png)

## Models and simulations

`make model` passed every configuration of the link, bank and reset handshake models and caught
every planted mutant. `make sim-full` passed all twelve scenarios, every reply checked against the
model with the 2,000 ns limit for every request that no reset or retrain window crossed:

| Scenario | Rate (M/s) | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|
| l2-uniform | 120.00 | 1,762 / 1,111 | PASS |
| l2-zipf | 120.00 | 1,760 / 1,119 | PASS |
| flow-uniform | 75.00 | 1,760 / 1,094 | PASS |
| flow-zipf | 75.00 | 1,747 / 1,095 | PASS |
| l2-hot1 | 120.00 | 1,146 / 1,091 | PASS |
| flow-hot1 | 75.00 | 1,093 / 1,082 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 1,153 / 1,086 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 1,153 / 1,086 | PASS |
| l2-hot2-mixed (72 of 120 M/s in one bank) | 120.00 | 1,474 / 1,304 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 2,017 / 1,983 | PASS, no latency limit |
| l2-long-retrains | 117.72 | 46,378 / 1,147 | PASS |
| flow-long-retrains | 74.10 | 46,391 / 1,100 | PASS |

Against run `sim-full-r11` the worst latencies rose by up to 27 ns, about the receive queue's extra
core_clk cycle, and the rates are unchanged.

## Release

`make release` in the same clone, with the tree clean at 5366033, passed and wrote the manifest:

```
commit 536603387e702764d6ad60a65153d3586d93b3d9, tree clean
reference pnr/l2-s4 (seed 4)
  l2.bit 1568367 bytes sha256 580d7490d1a8e8c88a1997b667ce5d2492973a095665da7eebad9a31afa50386
  flow.bit 1661994 bytes sha256 701792b181e5ee1837c44793dfa0285d6922452cd8536478482bbd08df906092
shell pnr/l2-s4 against locked/flow-s4: 22602 cells, 165 pads, 258 pin tiles, 11 clock tiles, 0 differ
```

Both images use 147 EBRs, five more than before, because the receive queue's 197-bit entries take
11 block RAMs in the 18-bit mode that its output register needs. No second clean clone was built
this time, so the byte-for-byte repeat rests on the reference route of run `full-r1`.

## Register port budget

`make io-budget SEED=4 IO_FLOW_SEED=4` fails, as on every pair of release routes so far, because the
SPI pins' routed figures differ between the two images by up to 0.61 ns (`spi miso from out_shift`,
7.901 against 8.513 ns). The budget over the worse route:

| Quantity | pnr-r17 | full-r3 |
|---|---|---|
| MOSI setup margin | 2.59 ns | 2.25 ns |
| CS# recovery margin before the first rising edge | 1.65 ns | 0.62 ns |
| MISO setup margin at the host | 0.74 ns | 1.84 ns |
| MISO hold margin at the host | 11.27 ns | 10.74 ns |

`first_bit` reaches the MISO LUT before the ready logic on both routes, so the launch no longer
takes the ready logic's path. The LVDS figures are those of run `io-budget` on both routes.
