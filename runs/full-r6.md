# full-r6: make full and make release around a new shell

`make full PNR_THREADS=2 FULL_SIM_JOBS=3` from a clean clone at e867f0d, the RTL whose transmit
framer lets an owed error reply in ahead of the reply queue after nine of its replies. CI ran beside
it (run `ci-r21`).

## The reference

The L2 reference on seed 1, the committed seed, entered the static placer's strict legalisation of
61,864 cells about six minutes after it started and was still there 45 minutes later, using both
its threads. Unlocked L2 seeds 2, 3 and 4 of the same netlist, started beside it, all legalised and
routed within about 40 minutes, so the seed 1 run was stopped and the reference moved to seed 3
(commit cf7778a), which kept the most rx_clk and tx_clk margin together:

| Unlocked L2 route | core_clk | tx_clk | rx_clk |
|---|---|---|---|
| seed 1 | stalled in strict legalisation | | |
| seed 2 | 91.59 | 147.28 | 135.72 |
| seed 3 | 88.43 | 148.35 | 161.39 |
| seed 4 | 91.12 | 138.72 | 164.80 |

`make full` was started again in the same clone at cf7778a. It took the seed 3 route as the reference
and placed the seven other routes around its shell.

## Routes

Every route met every clock and hold and passed the routed crossing check (0 faults on each, 84
rows). Figures are routed MHz.

| Route | core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk |
|---|---|---|---|---|---|---|---|
| target | 75 | 120 | 120 | 120 | 50 | 50 | 120 |
| L2 s1, locked | 88.79 | 148.26 | 159.41 | 161.89 | 104.44 | 173.91 | 215.89 |
| L2 s2, locked | 89.44 | 148.72 | 161.29 | 158.70 | 102.35 | 169.84 | 215.89 |
| L2 s3, reference | 88.43 | 148.35 | 161.39 | 168.78 | 104.98 | 174.06 | 236.74 |
| L2 s4, locked | 90.70 | 144.63 | 164.37 | 160.33 | 104.74 | 174.52 | 215.89 |
| flow s1, locked | 90.12 | 144.70 | 162.23 | 166.69 | 104.83 | 173.91 | 236.74 |
| flow s2, locked | 87.81 | 146.28 | 160.57 | 160.88 | 106.95 | 174.06 | 215.89 |
| flow s3, locked | 87.73 | 149.52 | 159.49 | 158.55 | 107.99 | 169.26 | 215.89 |
| flow s4, locked | 91.45 | 146.67 | 161.92 | 168.92 | 103.85 | 174.52 | 215.89 |

The worst hold slack is 0.092 ns on every route, and all 28 pairs of routes have equal shells
(22,458 cells, 165 pads, 258 pin tiles and 11 clock tiles). Against run `full-r5`, tx_clk fell from
155.47 to 161.86 MHz to 144.63 to 149.52 MHz. Its critical path on the reference now starts at the
new count (`since_error`), because `reply_pop` waits for `owed_ready` again and `owed_ready` takes
the count's compare, and it ends at the reply queue's read pointer enables through five LUTs (6.74
ns, 1.71 ns of it logic). core_clk keeps 17.0 to 21.9 % margin in both images, where flow seed 2
had 3.3 % in run `full-r5`. mgmt_clk fell from 114.50 to 119.69 MHz to 102.35 to 107.99 MHz and the
SPI clock from about 220 to 169.26 to 174.52 MHz, both against 50, and neither was looked into.

```
l2: release seed 3 pass, 3 of 3 other seeds pass
flow: release seed 4 pass, 3 of 3 other seeds pass
shell: 28 pairs of the 8 passing routes compared, 28 equal
PASS
model and sim-full: pass
```

![L2 seed 3, the reference](img/full-r6-l2.png)
![flow seed 3, locked](img/full-r6-flow.png)

## Register port budget and the flow release seed

`flow/io_budget.py` on the reference and flow seed 4, the release pair of the makefile at the time,
found the CS# recovery before the first rising SCLK edge 6 ps short:

```
  CS# falling, recovery before the first rising SCLK edge    result    0.350 required    0.356 (D) margin   -0.006
```

Flow seed 4 routes the CS# pin to its flops' resets in up to 8.60 ns, against 8.15 ns on the
reference. Paired with the reference, flow seeds 1, 2 and 3 keep 0.445 ns of recovery, and MISO
setup at the host of 0.42, 0.30 and 1.06 ns. The flow release seed is now 3 (commit ea10456), and
`make full` was run once more at c8b1bcb to give the verdict for it, reusing every route.

| Quantity | full-r5 | full-r6 |
|---|---|---|
| MOSI setup margin | 1.92 ns | 1.44 ns |
| CS# recovery margin before the first rising edge | 1.00 ns | 0.44 ns |
| MISO setup margin at the host | 0.79 ns | 1.06 ns |
| MISO hold margin at the host | 11.04 ns | 11.06 ns |
| MISO after the host's rising edge | 11.54 to 17.71 ns | 11.56 to 17.44 ns |
| route differences of the SPI pins | up to 1.15 ns | up to 0.83 ns |

`first_bit` masks the ready logic on both release routes. The LVDS figures are unchanged, and
`make io-budget` still fails on the route differences.

## Models and simulations

`make model` passed every configuration and caught every planted mutant. The twelve release
scenarios passed on this RTL. Eight of them ran in the stopped first `make full` and four in the
second, both on the RTL of e867f0d:

| Scenario | Rate (M/s) | Latency max / p99 (ns) |
|---|---|---|
| l2-uniform | 120.00 | 1,762 / 1,111 |
| l2-zipf | 120.00 | 1,827 / 1,119 |
| flow-uniform | 75.00 | 1,760 / 1,094 |
| flow-zipf | 75.00 | 1,747 / 1,095 |
| l2-hot1 | 120.00 | 1,146 / 1,091 |
| flow-hot1 | 75.00 | 1,093 / 1,082 |
| l2-hot2-limit | 72.00 | 1,153 / 1,086 |
| flow-hot2-limit | 72.00 | 1,153 / 1,086 |
| l2-hot2-mixed | 120.00 | 1,474 / 1,304 |
| l2-hot2-beyond (no latency limit) | 74.98 | 2,017 / 1,983 |
| l2-long-retrains | 117.72 | 47,312 / 1,146 |
| flow-long-retrains | 74.10 | 46,508 / 1,097 |

The figures are those of run `full-r5` within a nanosecond, apart from l2-long-retrains, whose
worst request across a retrain fell from 47,632 to 47,312 ns.

## Release

`make full` at c8b1bcb, with flow seed 3 as release seed, reused every route and passed again. The
testbench had changed since the first run (it now reads `crossing_wait_max`), so the twelve release
scenarios ran once more, with the same figures:

```
l2: release seed 3 pass, 3 of 3 other seeds pass
flow: release seed 3 pass, 3 of 3 other seeds pass
shell: 28 pairs of the 8 passing routes compared, 28 equal
PASS
model and sim-full: pass
```

`make release` then ran in the same clean clone:

```
commit c8b1bcb4c1f1c090e19ac085a8ba371adac4ea55, tree clean
reference pnr/l2-s3 (seed 3)
  l2.bit 1577265 bytes sha256 c6e8fe23679afd3ff7bf8c4c137a5303f1a92c6e89ca6fb2dd39712e5a972401
  flow.bit 1670211 bytes sha256 a8fc80a8b8c0994b68412a7de3be4668e5dbe15021e2b4a5439830a22462f8ba
shell pnr/l2-s3 against locked/flow-s3: 22458 cells, 165 pads, 258 pin tiles, 11 clock tiles, 0 differ
```

Both images use 151 EBRs, as in release 1.2. No second clean clone was built, so byte-for-byte
repeatability of the reference was not checked on this netlist.

## Not checked

The cause of the seed 1 stall was not looked into, nor the fall of mgmt_clk and the SPI clock.
`make io-budget` fails on the SPI route differences, as on every release so far.
