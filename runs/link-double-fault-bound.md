# link-double-fault-bound: a derived bound for a request frame lost with its replies' frame

The reset set listed `l2-request-reply-crc` and `flow-request-reply-crc` as known failures, and `tb/tb.mk` passed a listed scenario whenever its run failed for any reason. Both ran with the default 2,000 ns limit, so a lost, stale or doubled reply, an assertion or a time-out in them would have passed CI as the listed miss. The specification gave the case as 2,143 ns, a figure from single runs, and a run with the bad request frame followed by the first reply frame that answers one of its requests had reached 2,236 ns.

The list is now `tests/cases/resets.bounds`, of scenarios held to a derived bound above 2 us. `TB_RUN_CASE` runs a listed scenario with `--latency-limit-ns` set to its bound, so it must pass every check, and it fails the scenario when its worst latency is 2,000 ns or less, so that the entry is removed. `make tb-bounds`, run by `make sim-resets`, fails on an entry that names no scenario of the set or gives a bound of 2,000 ns or less. `TB_CASE_ARGS` passes plusargs to the case's run, which the planted runs below use.

`model/gen.py --reply-crc-follows-request` has the host also discard the first new reply frame of the current epoch that carries a reply to a request of the first bad request frame. The testbench's link end records that frame's tags as it corrupts it, and the run fails if no such reply frame was discarded. The params key is `reply_crc_follows_request`, which `model/check.py` counts as one more injected reply error and rejects without a bad request frame.

## Derivation

The specification's reply repair section now adds the delay of each recovery to the latency without a fault, with every wait at its full length: 797 ns for the request rewind and 813 ns for the reply repair. The pipelines are counted from the RTL (`le_link_rx_framer` nak and note stages, the LUT RAM branch of `le_async_fifo` with a two-stage `le_sync`, and the transmit framer's g, b, r, s and c stages, output word and ODDRX2F). The lane skew is the interface's 16.6 ns and the host's turnaround is that of the testbench host. The latency without a fault is the budget's 1,288 ns.

The first version took the receive path from the latency budget, 50 ns and the verdict's two cycles (67 ns), and gave 2,872 ns. A trace put the path from a frame's last bit at the pins to its verdict at 80 ns with no skew (163.5 ns from the first bit of a 83.3 ns frame), so the table now carries 80 ns and the bound rose to 2,898 ns. The budget's first row is therefore about 13 ns short, which the latency section still shows.

| Case | Old figure | Derived bound |
|---|---|---|
| request frame and the first reply frame with a reply to its requests | 2,143 ns, single runs | 1,288 + 797 + 813 = 2,898 ns |
| one lost reply frame | about 1,860 ns | 1,288 + 813 = 2,101 ns |
| lost repair | about 2,045 ns | 2,101 + 184 = 2,285 ns |

The lost repair's 2,045 ns and one lost frame's 1,860 ns have the same flaw. Both start from 1,127 ns, the worst reply without a fault in one scenario, where the budget is 1,288 ns and `l2-hot2-mixed` reached 1,474 ns without a link fault (run `sim-full-r11`). Their 735 ns for a repair also leaves out the host's two words to its pins and its clock phase, the lane skew, the notes of the request frame before and 13 ns of the receive path, and takes 216 ns where the repair's pipeline and 20 words give 225 ns. With the derived terms neither case is shown to meet 2 us, although no run of either has exceeded 1,916 ns.

## Trace

A scratch copy of the testbench, not committed, printed the device's verdicts, note writes and takes, frame starts and acknowledgement applies, and the host's frames, rewinds and discards. It was built for L2 and run on the 124 L2 scenarios of the sweeps below. Every step stayed within its row.

| Step | Derived | Traced maximum |
|---|---|---|
| rewind: lost frame's first bit to the verdict | 180 ns | 179.3 ns |
| rewind: verdict to `nak_out` | 117 ns | 99.8 ns |
| rewind: `nak_out` to the next reply frame's start | 167 ns | 125.0 ns |
| rewind: that frame's start to the host's rewind | 225 ns | 215.6 ns |
| rewind: host's rewind to the resend's first bit | 108 ns | 97.9 ns |
| repair: lost reply frame's last bit to the acknowledgement's apply | 405 ns | 300.0 ns |
| repair: apply to the repair's start | 183 ns | 166.7 ns |
| repair: repair's start to its last bit at the host | 225 ns | 216.7 ns |
| rewind and repair in all | 797 and 813 ns | 666.7 and 666.7 ns |

In `l2-request-first-reply-crc` the host's request frame 113 started 6 ns before it discarded reply frame 50, so that frame carried no `nak`, and the gap was named by the idle frame after it. The repair started 158 ns after the acknowledgement was applied, behind a new frame, and reached the host 217 ns later, at 2,405.5 ns from the lost request frame.

```
TR 54849792 host follow discard seq=50 end=54850834
TR 55142500 dev ack applied nak=1
TR 55300833 dev frame start kind=3 seq=50 nak=0
TR 55516459 host rx data seq=50 nak=0 end=55517501
```

## Runs

All runs used the images built from this branch (`make tb-l2 tb-flow`, RTL unchanged) and `model/check.py --latency-limit-ns 0`, so every other check applied, on scratch scenario folders.

| Sweep | Runs | Worst latency |
|---|---|---|
| follows, L2 seeds 501 to 508, request frame 60, 100, 150, 198, 250 or 300, 0 ppm, no skew | 48 | 2,143 to 2,144 ns |
| follows, flow seeds 453 to 460, request frame 40, 80, 120, 160, 200 or 240, 0 ppm, no skew | 48 | 2,143 to 2,144 ns |
| follows, L2 seed 501, the six frames at -100, -50, 50 and 100 ppm with 0, 8,000 and 16,000 ps of skew | 72 | 2,129 to 2,407 ns |
| follows, flow seed 453, the same | 72 | 2,049 to 2,230 ns |
| follows, L2 and flow seeds 501 and 502 at frame 198 or 120, -100 and 100 ppm, 0 and 16,000 ps | 16 | 2,131 to 2,403 ns |
| fixed frames, reply 100 with request 198 (L2 seeds 501 to 504) and reply 60 with request 120 (flow 453 to 456), -100 and 100 ppm, 0 and 16,000 ps | 32 | 2,131 to 2,403 ns |
| lost repair, replies 100 and 103 (L2 seeds 501 to 504) and 60 and 63 (flow 453 to 456), the same offsets | 32 | 1,714 to 1,916 ns |

Every run passed with the replies checked and none reached the derived bounds. At 0 ppm the two directions keep one phase and every seed and frame gave 2,143 or 2,144 ns. The worst figures came with 16,000 ps of skew, 2,407 ns in L2 at -50 ppm and 2,230 ns in flow at 50 ppm. The 2,236 ns run of the earlier sweep was not repeated with its own arguments, which were not recorded. The two worst runs became `l2-request-first-reply-crc` (seed 501, request frame 100) and `flow-request-first-reply-crc` (seed 453, request frame 160) in `tests/cases/resets.list`, and all four scenarios of the case are listed with 2,898 ns.

```
l2-request-reply-crc: latency max ns: 2143.0
flow-request-reply-crc: latency max ns: 2143.0
l2-request-first-reply-crc: latency max ns: 2407.0
flow-request-first-reply-crc: latency max ns: 2230.0
```

`make -k -j2 TB_JOBS=4 sim-resets`: all 54 scenarios pass, in 3 min 39 s with the bounds at 2,872 ns and in 3 min 19 s at 2,898 ns, flow-crc-burst-reply among them, and the digests of the 52 earlier scenarios are unchanged. `iverilog` compiles the L2 testbench with the change, and `make tb-icarus-stub` fails on `tb/stub/le_tb_device.sv` line 368 as it does on the base commit, with Icarus Verilog 13.0. `make -k -j2 TB_JOBS=4 sim-ci`, whose cases run through the changed `TB_RUN_CASE` with no bounds file, passed in 9 min 25 s with every planted testbench fault failing as it must, and `make tb-lint` and `make pytest` (219 tests) passed.

## Planted inputs

| Planted | Result |
|---|---|
| bound of 2,300 ns for `l2-request-first-reply-crc` (`TB_BOUNDS_resets=`) | `FAIL 20 replies exceed 2300 ns, worst 2407.0 ns` |
| `TB_CASE_ARGS=+plant=drop` on `l2-request-reply-crc`, one reply dropped by the host | `error: testbench: no reply for lookup 0 (tag 0, sent at 25608 ns)`, target failed |
| `l2-reply-crc-pair` listed with 2,872 ns | `l2-reply-crc-pair: FAIL, 1710.0 ns meets 2000 ns, so its entry in ... must go` |
| entries with a bound of 1,900 ns and an unknown name (`make tb-bounds`) | both lines reported, target failed |
| `--reply-crc-follows-request` with request frame 900, beyond the traffic | `error: testbench: no reply frame with a reply to the corrupted request frame was discarded` |
| `model/check.py` without the key's check, then without its count | `test_reply_crc_follows_request` failed each time |

The former rule passed a listed scenario on any failure, so by reading it the dropped reply would have passed. That was not run.

## Not run or not checked

- The pipeline counts were read from the RTL and traced only in L2 runs, not in the flow image. The note queue's wait behind the request frame before is taken as four cycles, for an acknowledgement that clears one reply frame, and an acknowledgement that clears more frames at once was not examined.
- The host's turnaround is the testbench host's, because the interface document sets none. A slower host adds its excess to both the rewind and the repair.
- The bound takes the latency budget as the latency without a fault. Traffic at the per-bank limit exceeds the budget (1,474 ns), and every bound grows by the excess.
- The release set, the netlist simulations, coverage, `tb-icarus` and `make test` as a whole were not run. `make pytest` ran under a virtual environment in the build folder, because the system Python has no pytest.
