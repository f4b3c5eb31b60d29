# sim-netlist: the empty-table scenario on the synthesized netlists

`make sim-netlist-l2` and `make sim-netlist-flow` on the tree of commit 6e7d2c6. Each image was synthesized by `make synth` (yosys 0.69, the stitched netlist of the shell and the image's core), written as Verilog by `flow/netlist.tcl` and built into the testbench by Verilator 5.046 with yosys's ECP5 cell models and the project's models of the black-box primitives. The scenario is the image's line of `tests/cases/netlist.list`. The table starts empty, the SPI host runs 31 commands, and the host then sends 160 lookups at 8 M/s with one request CRC error.

| Commands | Count | Return code |
|---|---|---|
| insert of a new key, four (L2) or two (flow) into one bucket of bank 0 and the others over the 16 banks in turn | 23 | 0 |
| insert into that bucket once it is full | 1 | 1 |
| insert of a present key with a new result | 1 | 0 |
| delete of a key of the full bucket and of one other | 2 | 0 |
| delete of a key never inserted | 1 | 2 |
| insert of the refused key into the freed way | 1 | 0 |
| search, and read of the freed slot | 2 | 0 |

Every command key is looked up at least once, deleted keys included, and 12 (L2) or 17 (flow) more lookups ask for keys never inserted. The lookups start only when the last command has finished (`lookups_after_commands`), and `model/check.py` fails any lookup sent earlier.

## Results

| Image | Build (wall) | Simulation (wall) | Simulated | Replies | Hits / misses / errors | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|---|---|---|---|
| L2 | 11 min 15 s (4 jobs), 25 min 16 s (1 job) | 99 s | 764 µs | 160 | 128 / 32 / 0 | 1,326 / 1,243 | PASS |
| flow | 27 min 44 s (1 job) | 91 s | 764 µs | 160 | 124 / 36 / 0 | 1,318 / 1,193 | PASS |

The build time is Verilator's own figure from `build.log`, on a machine shared with place-and-route runs. The 4-job figure is from an earlier build of the same netlist with the same flags, and the copy of the failing case below took 13 min 19 s with 3 jobs. About 5 minutes of each build is Verilator's own conversion and the rest the C++ compile of 199 MB of generated code. At `-O2` a single unit of it ran for over 14 minutes before it was stopped, so the netlist is compiled at `-O1`. A run of `make sim-netlist-l2` from a clean tree therefore takes about 16 to 18 minutes with 3 or 4 jobs: 3 for synthesis, 11 to 13 for the build and under 2 for the simulation.

For both images the netlist's `sim.log`, `replies.txt` and `commands_out.txt` are identical to those of the RTL run of the same scenario in `make sim-ci`, apart from Verilator's wall time lines, so every reply and command is logged at the same nanosecond and every counter reads the same. The closing lines of the L2 run:

```
counter 21 hits               128
counter 26 inserts            25
counter 27 rejected inserts   1
counter 28 deletes            2
link: 159 request frames, 3 resent, 1 naks and 0 timeouts seen, 1 injected
sram: A 82 reads 25 writes, B 48 reads 25 writes
host: 160 lookups sent, 160 replies, peak 11 outstanding, 31 commands, 1 SPI retries
summary: 160 replies, 8.000 M/s, latency max 1326 ns p99 1243 ns, result pass
hits / misses / errors: 128 / 32 / 0
PASS
```

An earlier build of the L2 netlist, made before the testbench held the lookups, ran the same commands with the lookups sent from the start, during the first commands. 158 of the 160 lookups were misses, and `check.py` passed every one against the table versions of its send and reply times.

## Models

The two netlists contain these cells.

| Cell | L2 | Flow |
|---|---|---|
| LUT4 | 38,275 | 41,442 |
| TRELLIS_FF | 33,035 | 37,660 |
| CCU2C | 2,910 | 2,910 |
| TRELLIS_DPR16X4 | 1,173 | 1,525 |
| DP16KD (128 bank, 11 shell) | 139 | 139 |
| TRELLIS_IO, written as BB | 72 | 72 |
| IDDRX2F, DELAYF | 24, 24 | 24, 24 |
| ODDRX2F, ODDRX1F | 13, 2 | 13, 2 |
| EHXPLLL, ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 2, 2, 2, 1 | 2, 2, 2, 1 |

LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 take yosys's models. The primitives that yosys leaves as black boxes take the models in `sim/` that the RTL runs use, and DP16KD takes the new `sim/netlist/DP16KD.sv`. The runs showed no difference from the RTL runs, so nothing in the design or the models needed a change.

Synthesis maps the SRAM data pins' BB to TRELLIS_IO, whose yosys model has no delay, while the RTL run's `sim/BB.sv` gives the pad 2,168 ps out and 1,005 ps in. So that the netlist run sees the pad delays of the RTL run, `flow/netlist.tcl` writes the pads back as BB. The 128 bank EBRs run in the 36-bit mode with output registers and the shell's 11 in the 36-bit mode without, which is all the DP16KD model covers. Each of its checks stopped a small Icarus run, with an 18-bit width, an OUTREG on port A only and a nonzero INITVAL_05, and the pad check in `flow/netlist.tcl` stopped yosys when one pad's DIR was set to INPUT.

## Failing case

A copy of the L2 netlist with one net broken, the D input of `u_core.u_lanes.g_lane[0].u_hash.out_bank` bit 0 tied low, was built and run by the same target (`make BUILD=<copy> sim-netlist-l2`). Lookups that lane 0 hashes to an odd bank then go to the even bank below it. Every command still matched the model, because the update engine hashes its keys itself, and the testbench's own checks passed, but `check.py` failed and so did the target:

```
FAIL replies.txt:11: lookup 10 key 7fb77053b4e953c got miss 0000000, model hit 20e9769 (versions 31 to 31)
hits / misses / errors: 57 / 103 / 0
FAIL 71 faults
make: *** [tb/tb.mk:210: sim-netlist-l2] Error 1
```

## Four-state start

The same L2 netlist was also compiled by Icarus 13 with the same models and run four-state with `+time_limit_us=60`, by hand and not as a target. The compile took 18 min 38 s and the run 6 min 39 s. Up to the time limit no control output was unknown once the core was out of reset, both link directions trained, and the first insert completed with the same `commands_out.txt` line as in the Verilator run. The run then stopped at its limit, as set:

```
24126667 ps status pins 1111, irq_n 1
61000000 ps error: testbench: time limit of 60 us reached
link: 0 request frames, 0 resent, 0 naks and 0 timeouts seen, 0 injected
link: 0 reply frames, 2211 idle, 0 out of sequence, 0 replays, 0 injected, 0 retrains
```

At that speed the whole scenario would take about 80 minutes, so the lookups were not run four-state.

## Not checked

- The runs are two-state, so an unknown from a register without reset or from a RAM read before its first write is seen as zero. The four-state check of `make tb-icarus` was made on the L2 netlist for the first 60 µs only (below).
- Every cell is without delay except those modelled in `sim/` (pads, PLL, input delays and the SRAM clock output), so the run says nothing about timing, and the netlist is the synthesized one, not nextpnr's packed or routed design.
- The table holds at most 24 entries, and the scenario has no result word or bucket faults, no reply CRC errors, no domain resets and a rate of 8 M/s.
- The netlist runs are outside `make test`, which already takes 13 to 19 minutes and would take about 15 more with the L2 run.

## Release RTL

`make -j2 sim-netlist-l2 sim-netlist-flow` in the clone of run `pnr-r17`, on the netlists of its release routes (commit beaaf0e's RTL). Both images pass, with the same worst latency as the RTL runs of the same scenarios in CI (run `ci-r18`):

| Image | Build (Verilator wall) | Simulation (wall) | Replies | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|---|---|
| L2 | 48 min | 160 s | 160 | 1,376 / 1,293 | PASS |
| flow | 51 min | 223 s | 160 | 1,518 / 1,393 | PASS |

The builds ran side by side beside CI and the coverage run, which is why they took about four times as long as above. The full logs were not compared line by line with the RTL runs this time.
