# Link unit testbench

The link unit testbench (`tb/unit/link/run.sh`) drives `le_link_rx` and `le_link_tx` from a bit-level host link end. These runs settle four open points of the testbench: the failures of a short run in Icarus, two planted faults that were caught only by chance of timing, and the check of lane phases at lock, which had never been seen to fail. No RTL fault was found, and the RTL was not changed for them. "Before" is the testbench of commit 9cc6db7 on the RTL of commit 1cb27bc (the tree of commit 45fef86), and "after" is the tree of commit 769d4d7.

## Short runs in Icarus

The run `SIM=icarus SEEDS=1 tb/unit/link/run.sh +requests=50` failed five of 202 checks:

```
46650000000 FAIL frames after the cut one are out of sequence
46650000000 FAIL one retrain in each direction after the noise
46650000000 FAIL reply frames resent after the nak and the timeout
46650000000 FAIL the host resent request frames
46650000000 FAIL every fault was applied
```

The cause is the length of the run, not the simulator. The faults were placed at fixed points of a 900-request run: the bad request frame at the 6th request frame sent, the cut frame at the 70th, the line noise at the 90th, and the bad and lost reply frames at numbers 20 and 30. Fifty requests make five request frames, so the cut, the noise and the reply faults never happened, and the testbench reported exactly that. Verilator fails the same short run in the same way, and also on the bad request frame, which its five request frame sends never reached (that run already had the directed cases below). The full 900-request run passes in Icarus (seed 1, 3,236 checks, 17 s). The places are now scaled with the number of requests and kept in order, so a short run applies every fault.

| Run | Before | After |
|---|---|---|
| Icarus, 50 requests, seed 1 | 197 passed, 5 failed | 211 passed, 0 failed |
| Icarus, 50 requests, seeds 2 and 3 | not run | 211 and 198 passed, 0 failed |
| Icarus, 900 requests, seeds 1 to 3 | 3,236 passed (seed 1 only) | 3,211, 3,170 and 3,157 passed, 0 failed |
| Verilator, 50 requests, seeds 1 to 4 | seed 1 failed, as in Icarus | 198, 211, 200 and 211 passed, 0 failed |
| Verilator, 900 requests | seeds 1 to 3 passed | seeds 1 to 6, 3,140 to 3,197 passed, 0 failed |
| Verilator, `+flow`, `+full`, `+full +outstanding=400`, `+ppm=50` | not run | 3,846, 3,009, 2,987 and 3,158 passed, 0 failed |

The two simulators draw different random numbers, so their check counts differ. A run of 900 requests is unchanged by the scaling.

## Directed cases at the transmit framer

The planted fault `start_step_after_rewind` steps the send pointer after a rewind that meets the start of a data frame, so the oldest unacknowledged frame is skipped. It shows only when a rewind falls in that cycle, which the random traffic gave on one seed with the host clock 50 ppm fast. After the transmit changes of commit eb6bc87 it survived that run too. The fault `framing_ends_mid_frame` lets framing end as soon as the receive lock drops. It is invisible when the lock drops on a frame boundary, and after commit eb6bc87 moved the transmit pipeline by a cycle, the drop after the line noise fell on a boundary of the two-word idle frames in seeds 1 to 3, so it survived as well.

Three directed cases now run once in every seed, and the run ends only after all three:

- With frames outstanding, the framer's `advance` is held low, so no acknowledgement is applied, and the replay timeout must fire within 520 cycles. A rewind for another cause in that time restarts the case.
- After that, the framer's `rewind` is forced high in a cycle that starts a data frame, and two cycles later the send pointer must equal the base. If the window moved in the cycle between, the case is repeated at a later start.
- The framer's receive lock input is forced low for one cycle at word 5 of a data frame, and framing must still be on in the next cycle.

The timeout case was added because the forced rewind, on its own, let `no_timeout` survive: its resends met the check that asks for two resent reply frames, and the lost reply frame came back on a nak or a retrain instead of the timeout. A final check fails the run if any case was not applied. The three faults are now caught without any extra argument, each on every one of seeds 1 to 6, by its own case (seed 1 shown):

```
41797910000 FAIL the replay timeout fires with every acknowledgement dropped
41764577000 FAIL a rewind at a frame start leaves the send pointer at the base
37681244000 FAIL a receive lock lost for one cycle in mid-frame leaves the frame running
```

## Lane phases at lock

The check in `le_link_rx_align` that no lane phase moved in the four cycles before lock was planted against by cutting the settle count from eight cycles to two (`locked <= settle == 3'd1`). The check fires on each of seeds 1 to 6:

```
[50748783000] %Error: le_link_rx_align.sv:196: Assertion failed in tb_link.u_rx.u_fabric.u_align: lock taken on lane phases that moved in the four cycles before
```

The fault is now the planted fault `lock_settles_early`. The plants below were run on the testbench before the timeout case was added. The check fired the same way when narrowed to its former three cycles. Settle counts of three and four cycles took no lock on moving phases in seeds 1 to 6, in either form of the check, so the fourth cycle alone has not been shown to catch a fault. A settle counter that is not cleared on a bad cycle survived seeds 1 to 3.

## Planted faults

| Tree | Faults | Caught |
|---|---|---|
| commit 9cc6db7 | `framing_ends_mid_frame` only | caught |
| commit eb6bc87 | 15 | 13, `start_step_after_rewind` and `framing_ends_mid_frame` survive |
| commit 1cb27bc | 15 | 13, the same two survive |
| commit 769d4d7 | 16 | 16 |

## Build jobs

The unit testbenches of the common, core, link and management units build with `TB_JOBS` jobs, 3 unless given. The dispatch testbench keeps its own setting.

## Not run

Icarus was not run with `+flow` or `+full`. The directed cases name the framer's internal signals, so a rename in the framer stops the testbench build until the cases follow it.
