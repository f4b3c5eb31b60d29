# link-double-fault: a copy of every repair, and the request frame lost with its replies' frame

Two double faults within the budget of two bad frames per direction missed the 2 us bound at 120 M/s L2. A lost repair reached 2,210 ns, because the frame was sent again only at the first nak after the 533 ns hold and a second round trip. A request frame lost together with the reply frame that carries its requests' replies reached 2,143 ns, a request rewind and a reply repair in series.

The transmit framer now sends every repair frame a second time straight after it (`copy_due`, `copy_live`, `copy_seq`). When the run's next frame is due, that frame leaves first and the copy is given up, because a run that goes on to a second frame means two frames were lost, which spends the budget. Whether a repair slot carries the run or the copy is chosen with the frame's kind a cycle ahead (`copy_ahead`), so the slot's number comes from a register. The copy moves nothing in the run. `repair_seq`, `repair_left`, `repair_due`, `ack_resume` and the acknowledgement's compare and apply cycles have the same logic as before. `repair_start` needs no term for the copy, because a run that was not ready when `copy_ahead` was set becomes ready only through an acknowledgement, which blocks the start. A new simulation assertion checks this. The copy is dropped once an acknowledgement covers its frame and at a timeout, the exchange and a stop of framing, and it waits through an acknowledgement's apply cycle and the cycle after, like a repair. The hold restarts at the copy, so a host that lost the repair and names the frame until the copy arrives is skipped as well. The testbench host needed no change. It already takes a frame 1 to 16 behind the expected one, or one it holds, as a repeat.

With the copy, a lost repair costs one reply frame. Its derived bound is about 2,045 ns: the 1,860 ns of one lost frame, 167 ns for the copy and 17 ns for an idle frame if an acknowledgement is applied as the copy is due. It stays 45 ns above 2 us, and the scenarios of both images reach 1,710 ns. At the full L2 rate a repair and its copy take two frames (333 ns), in which 40 replies arrive, and the spare 12 M/s drains them in about 3.3 us. The reply link's spare capacity at 120 M/s is 12 M/s, 9 % of its 132 M/s.

No rule within the frame format bounds the request frame lost with its replies' frame. Its replies exist only once the resent request frame has been accepted, so the two round trips lie in series. With every wait at zero each round trip still takes a whole frame of each direction and at least 100 ns of pipelines, together at least 700 ns, and the fastest reply of the reset scenarios took 876 ns (`flow-sram-b-hold`), which leaves 424 ns for four frame waits that reach 500 ns. In the scenarios the fault cost the rewind's 517 ns (1,644 ns alone, run `link-repair`) and the repair's usual 500 ns (run `link-burst`), so the repair does not wait behind the rewind. Copies of the reply frames that carry the resent requests' replies would need about four frames for the seven request frames the L2 rewind resent, 667 ns of a link with 9 % spare, and the framer cannot tell those replies apart. The derivation is in the specification's reply repair section, and both scenarios are listed in `tests/cases/resets.known`.

## Runs

Four scenarios were added to `tests/cases/resets.list`. The reply frame count takes in repairs, so frame 103 (L2) and 63 (flow) is the first repair of frame 100 or 60. Request frames 194 to 200 (L2) and 116 and 120 (flow) each gave 2,143 ns with reply frame 100 or 60, and 198 and 120 were kept. "Before" is the testbench of commit 06217b2 built from an archive of that commit, "after" commit 76e3b60. The before figures of the four new scenarios were run with the same arguments as the list, and those of the other scenarios come from runs `link-host-rules` and `link-burst`.

```
06217b2 l2-rep-100-103   FAIL 21 replies exceed 2000 ns, worst 2210.0 ns     counter 35 resent 2
76e3b60 l2-reply-crc-repair-lost   latency max ns: 1710.0 PASS               counter 35 resent 4
06217b2 flow-rep-60-63   FAIL 13 replies exceed 2000 ns, worst 2210.0 ns
76e3b60 flow-reply-crc-repair-lost latency max ns: 1710.0 PASS
76e3b60 l2-request-reply-crc: known failure: a request rewind and a reply repair in series reach 2,143 ns, ...
```

| Scenario | Frames lost | Before | After |
|---|---|---|---|
| l2-reply-crc-repair-lost | replies 100 and 103, the repair | 2,210 ns | 1,710 ns |
| flow-reply-crc-repair-lost | replies 60 and 63, the repair | 2,210 ns | 1,710 ns |
| l2-request-reply-crc | reply 100, request 198 | 2,143 ns | 2,143 ns, listed known failure |
| flow-request-reply-crc | reply 60, request 120 | 2,143 ns | 2,143 ns, listed known failure |
| l2-reply-crc-pair, flow-reply-crc-pair | two adjacent | 1,710 ns | 1,710 ns |
| l2-reply-crc-nak-lost, flow-reply-crc-nak-lost | reply and the device's nak | 1,810 ns | 1,810 ns |
| l2-reply-crc-newest-two, flow-reply-crc-newest-two | replies 239 and 240 | 1,760 ns | 1,860 ns |
| l2-reply-crc-three-beyond | replies 100 to 102, beyond the budget | 2,044 ns | 2,210 ns, no bound |
| l2-crc-burst-reply, flow-crc-burst-reply | burst of 8, outside the windows | 1,335 ns | 1,335 ns |
| l2-treset-note-ack | reply 80 and a transmit reset, outside the windows | 1,451 ns | 1,451 ns |

`make -k -j3 TB_JOBS=3 sim-resets` on commit 76e3b60 (4 min 25 s): 45 of the 47 scenarios pass and the two request-reply scenarios fail as listed. No RTL assertion fired in any log. `make link-exchange` passed its four cases, with 200 repair frames and 50 copies in the `+repair` cases. Outside the list, these L2 cases were run on both trees:

| Case | Before | After |
|---|---|---|
| seed 504, no fault | 1,127 ns | 1,127 ns |
| seed 504, reply 100 | 1,543 ns | 1,543 ns |
| seed 504, replies 100 and 102, 104, 106 or 108 | 1,710 to 1,877 ns | 1,543 to 1,877 ns |
| seed 504, reply 100 and request 213 (the host's nak lost) | 1,710 ns | 1,710 ns |
| seed 504, replies 100 and 103 at -100 and 100 ppm, skew 0 and 8,000 ps | 1,737 to 2,215 ns | 1,715 to 1,749 ns |
| seed 504, reply 100 at -100 and 100 ppm, skew 0 and 8,000 ps | 1,548 to 1,749 ns | 1,548 to 1,749 ns |

The reply frame count takes in the copies, so the same list hits other frames on the two trees in the pair and ppm cases.

## Transmit framer testbench

The `+repair` cases counted a copy as a second repair and failed on it. They now count copies apart, and a fault is raised when a frame other than the run's next repair leaves before the copy while its number is outstanding, or when a copy follows no repair of its number. With the copy never set, the cases gap and timeout failed ("21 repairs without their copy" in gap), and with the copy carrying the run's number the framer's own new assertion stopped the run ("copy of frame 1 after the repair of 0"). Both were run on scratch copies of commit 76e3b60's RTL.

## Link model

The model's transmit side sends the copy as a step of its own, ahead of every frame but the run's next one, and the hold cannot end while a copy is due. A ghost records a lost repair and whether its other copy is still due or on its way. Repairing a lost repair again is an error while that copy is due or on its way, or when fewer than three faults have been spent, since naming the frame takes one and losing both copies two more, or the run went on, which takes one. A new configuration `link_copies` is `link_rework` with three faults on reply data frames, the fewest with which a repair and its copy are both lost. Three covers, a restored cover for a repair lost with its copy and repaired again, and an invariant that a due copy's frame is outstanding were added, and two seeded bugs: no copy (`link_no_copy`), and a copy that neither counts as a repair on its way nor marks the headers in flight (`link_copy_outside_hold`).

The model took three attempts. In the first, `link` failed on a read of an undefined `repair_seq`, because the hold could end before the copy left and the copy then started a hold with no run number. The hold's guard now waits for the copy. In the second, the check "lost repair repaired again" was unconditional. `link_hold_ignored` was then caught by it first instead of by "frame repaired again after the host took its repair", and `link_resume_ignores_hold` was no longer caught, because at two faults the copy covers every lost repair. The check was made conditional and the seeded bug moved to `link_copies`. In the third, the condition was only the other copy, and `link_no_copy` escaped, because with no copy sent nothing was due. The fault count was added to it, after which `link_hold_ignored` on `link_rework` was again caught first by the copy check, and on `link_copies` by the hold check with its own message, where it now runs.

`model/murphi/run.sh` with three threads (rumur 2025.02.02, cc 12.4.0), on the shared machine:

| Check | Size | States | Time | Result |
|---|---|---|---|---|
| `link` | 1 tag, window 2 of 4, 1 retrain, 1 fault | 2,834,198 | 32 s | pass |
| `link_retrains` | as `link`, 2 retrains, no fault | 262,528 | 3 s | pass |
| `link_tags` | 2 tags, window 1 of 2, no fault | 116,303 | 2 s | pass |
| `link_naks` | 2 tags, window 2 of 4, no retrain, 1 fault | 6,648,740 | 79 s | pass |
| `link_gaps` | as `link_naks` with 1 retrain, at most 3 requests | 8,477,213 | 104 s | pass |
| `link_rework` | 3 tags, window 3 of 6, 2 faults on reply frames | 3,824,631 | 61 s | pass |
| `link_copies` | as `link_rework`, 3 faults on reply data frames | 7,967,274 | 132 s | pass |

```
PASS link_copies: 7967274 states in 132 s, out of reach: error reply reaches the host;exchange owes an error;framer drops a stale reply;second reply discarded after a retrain;tag reused before its frame is acknowledged;run shortened by an acknowledgement
PASS link_no_copy: caught "lost repair repaired again" after 282547 states in 8 s
PASS link_copy_outside_hold: caught "lost repair repaired again" after 567324 states in 19 s
all model checks passed
```

The whole script took 22 min 56 s, the bank model included, and all 18 seeded link bugs and 7 bank bugs were caught with their expected messages. `link_rework` reaches the copy given up for a run's next frame and the copy of a lost repair, and no lost repair repaired again. `link_copies` reaches a repair lost with its copy and repaired again. Its own faults on idle frames were left out, because with them it did not finish within 300 s.

## Synthesis

`le_link_tx_fabric` synthesized alone with `synth_ecp5 -nowidelut`, as `tb/unit/link/ooc.sh` does, grew from 3,120 to 3,138 LUT4s, 1,915 to 1,926 flip-flops and 198 to 206 carry cells.

## Not run or not met

- The lost repair's derived bound, about 2,045 ns, stays above 2 us. One lost frame leaves 140 ns of margin and a second copy costs a whole frame.
- The request frame lost with its replies' frame stays at 2,143 ns in both images and is listed as a known failure.
- The two newest frames lost rose from 1,760 to 1,860 ns, because the idle frame that reopens the host's gap now follows the copy. Three adjacent lost frames, beyond the budget, rose from 2,044 to 2,210 ns.
- The copy doubles the cost of a repair that the host asks for with nothing lost. In l2-reply-crc-repair-lost the resent counter read 4 where the repair and copy of frame 100 make 2. Under the host's rule a discarded frame keeps its gap open until a newer frame arrives, which would have the host name frame 103 while it was on its way, but no trace was taken to confirm it.
- Place and route was not run, so the transmit fabric's out-of-context figure (155.6 to 156.3 MHz before) and the full images' tx_clk margin with the change are unknown. The new logic lies in the frame kind's choice (one term more), the repair slot's number (one register-selected multiplexer) and the copy's live flag, whose compare adds a load on `base` and `outstanding`. None of it lies in the acknowledgement's compare and apply cycles.
- Not run: the release set, `make test` as a whole, `sim-ci`, `tb-icarus`, the netlist runs and the flow image's pair and ppm sweeps.
