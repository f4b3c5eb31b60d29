# Link retrain, epochs and the outstanding-tag map

Before this work the link trained once and kept its epoch at zero, and the tags of the TAGS notes went unused, so a receive, transmit or core reset in mid-traffic lost or duplicated replies (`make sim-resets`: rx, tx and core failed). The link now retrains after a CRC burst, a lost frame alignment, and a reset of either link half or of the core. Every retrain takes both directions into training and advances the epoch, and after the exchange every tag left outstanding is answered with an error. The rules are those of the specification's sections on training and lock, retrain and epochs, tag map and resets.

The RTL is the tree of commit 7222313, which contains the transmit framer of commit eb6bc87. The out-of-context figures are of commit 7f876fe, whose RTL differs only in the tag map's scan start. Simulations ran in Verilator 5 on one to three threads. The out-of-context runs are `tb/unit/link/ooc.sh <rx|tx> <seeds>` against 160 MHz.

## What changed

Receive side. The framer keeps the epoch of the last frame it accepted and discards request frames whose epoch differs from the transmit side's, which it sees as a Gray count through `u_epoch_sync`. It accepts a frame of a new epoch only once the receive FIFO is empty and the core's new `core_drained` output has been seen high for 8 cycles. Four bad frames among 16 drop the lock, and so do a core reset and the transmit side leaving its frames while the lanes are locked. The notes of an accepted frame are always written, and the note queue, now 32 entries, is emptied only at configuration. A verdict in the first cycle of rx_rst is not taken.

Core. `le_core_inflight` counts the requests of each frame when its last pair is taken from the receive FIFO and counts down with every reply pushed into the transmit FIFO. `le_core.sv` and `le_top.sv` gain one port and its connections.

Transmit side. The framer steps the epoch when framing stops, empties its staged replies and intake register, and sends idle frames until the exchange. It then numbers on from the acknowledged frame and passes the owed error replies through its intake register ahead of the queue's replies. `le_link_tag_map` holds the 1,024 tags in flip-flops with four write ports, the tags of each reply slot of the window in four LUT RAMs, a clear engine and the scan. The reply queue's and the note queue's read sides are reset only at configuration and wait through tx_rst.

## Results

| Check | Before (commit 9cc6db7) | After (commit 7222313) |
|---|---|---|
| `make lint` | pass | pass |
| `make sim-ci` | pass | pass, 7 scenarios and the self-test |
| `make test`, on commit f185b97 | pass | pass in 16 minutes, both images synthesized and packed, 5 of 5 planted faults caught |
| `tb/unit/link/run.sh`, L2 seeds 1 to 3 | pass, no retrain error replies | pass, 93 to 103 error replies after the retrain |
| `tb/unit/link/run.sh +flow`, seed 4 | not run | pass, 3,836 checks |
| `tb/unit/tagmap/run.sh +rounds=2000`, seeds 1 to 5 | | pass, 20,990 to 38,134 checks per seed |
| `make sim-resets`, rx, tx, core | fail | fail, 11 lookups without a reply in each |
| `make sim-resets`, SRAM A and B | pass | pass |

From seed 1 of the link unit testbench, which retrains once on line noise:

```
receive counters: accepted 101, bad crc 1, out of sequence 29, no room 0, retrains 1
93 requests answered with an error after the retrain
tb_link: 3247 passed, 0 failed
```

Three faults were planted in copies of the tag map of commit 7f876fe, and each failed the map's unit testbench on seeds 1 and 2: a clear engine that skips the last four slots of a frame (`FAIL owed tag 16 is mapped`), a ready flag that ignores pending clears (`tags offered to the map during a clear`), and a scan started before the clears (`FAIL owed tag 57 is mapped`).

Commit 7f876fe itself had a fault of the third kind. It registered the clear engine's idle flag for the scan start, and the exchange's acknowledgement moves the base in the same cycle as the scan is asked for, so the scan copied rows before their clears. The reset runs below then answered replied tags a second time (`host: reply for tag 5, which has no request outstanding` in the rx run), while the map's testbench, which moved the base a cycle before the scan request, still passed. The testbench now moves it a cycle after, as the framer does, and failed on three seeds (`FAIL owed tag 101 is mapped`) until commit 7222313 waited a second cycle before trusting the flag.

The top-level reset runs still fail, for a reason in the testbench's host link end. `can_take()` offers a new frame in the word cycle in which the host leaves training, and `enter_frames()` then moves the resend pointer back to the oldest unacknowledged frame, so the new frame is dropped after its lookups were counted as sent. The lost lookups were those sent at 140,123 to 140,206 ns in each run. With that function requiring `base == next_new` when leaving training, built in a separate folder and not committed, every lookup of the rx, tx and core runs was answered and matched the model, with error replies allowed:

| Run | Hits, misses, errors | Error replies taken for any lookup | Worst latency |
|---|---|---|---|
| l2-uniform, rx at 60 us | 943, 236, 21 | 2 | 43,534 ns |
| l2-uniform, tx at 60 us | 934, 233, 33 | 14 | 43,704 ns |
| l2-uniform, core at 60 us | 939, 234, 27 | 8 | 43,650 ns |
| l2-zipf, rx at 80 us | 937, 240, 23 | 4 | 45,445 ns |
| l2-zipf, tx at 75 us | 928, 239, 33 | 14 | 45,699 ns |
| l2-zipf, core at 70 us | 933, 240, 27 | 8 | 45,628 ns |
| flow-uniform, rx at 60 us | 967, 216, 17 | 3 | 43,617 ns |
| flow-uniform, tx at 60 us | 960, 213, 27 | 13 | 43,538 ns |
| flow-uniform, core at 60 us | 963, 215, 22 | 8 | 43,650 ns |

`model/check.py --allow-error-replies` fails each l2-uniform run only on its latency (`FAIL 17 replies exceed 2000 ns, worst 43704.0 ns` for tx), and with `--latency-limit-ns 100000` all nine pass. Each retrain recalibrates the receive lanes, which takes 35 to 40 us, so a request outstanding across a retrain waits about 43 us.

## Out of context

| Unit | Clock | Commit eb6bc87 | Commit 7f876fe |
|---|---|---|---|
| le_link_tx_fabric | tx_clk, seeds 1, 2, 3 | 165.86, 155.40, 167.56 MHz | 157.11, 154.44, 150.94 MHz |
| le_link_rx_fabric | rx_clk, seeds 1, 2 | not run | 174.73, 170.91 MHz |

Seed 1 of the transmit fabric on commit 7222313 reached 152.81 MHz.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| le_link_tx_fabric, commit eb6bc87 (run `ooc-link`) | 1,969 | 120 | 0 | 1,351 | 8 |
| le_link_tx_fabric, commit 7f876fe | 6,657 | 163 | 116 | 3,116 | 8 |
| le_link_rx_fabric, commit 7f876fe | 3,460 | 314 | 54 | 3,585 | 6 |

The first tree with the map reached 79 MHz, limited by a priority encoder for the owed tags and by the clear engine's read address, and the changes of commit 7f876fe were found one critical path at a time. The remaining worst paths are the reply queue's read pointer into its registered valid flag (seeds 1 and 3, 6.36 and 6.62 ns) and the framer's send distance into its reset (seed 2, 6.47 ns).

## Shell alone

The shell was placed and routed alone on seed 1, as `flow/shell.sh` does it, with the stand-in core given the new `core_drained` output, two nextpnr threads and `--detailed-timing-report`, and the routed crossing check was run on the result. The route used no floorplan. It took 15,793 LUT4s, and every clock met its target:

```
Info: Max frequency for clock           '$glbnet$u_shell.tx_clk': 152.30 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$u_shell.u_link_rx.rx_clk': 149.01 MHz (PASS at 120.02 MHz)
core reset and drain to receive side   level      core_clk        rx_clk       2     1.92      6.93      pass
transmit lock to receive side          level      tx_clk          rx_clk       1     2.15      6.93      pass
link epoch to receive side             gray       tx_clk          rx_clk       4     0.39      6.93      pass
0 faults
```

## Not done or not checked

The transmit fabric misses 160 MHz out of context on all three seeds, although it stays above 150. Neither image was placed with the map, and the link's region of the floorplan, columns 0 to 25, was not tried with its 4,688 more LUT4s. The Icarus runs of the unit testbenches and of the smoke scenario, and `make mutants`, were not run. The simulation checks of the in-flight count and of a frame's reply slots each failed once on a planted fault, a reply pushed with no request taken in a small testbench of `le_core_inflight` (`reply pushed for a request the core did not take`) and slots counted three at a time in the link testbench (`reply slot 23 beyond the frame`). That small testbench is not committed.
