# link-burst: the reply CRC burst and the host's burst rule

flow-crc-burst-reply marks reply data frames 60 to 67 as bad (`--reply-crc-burst 60:8 --burst-limit 4`). The list counts the reply data frames that reach the host with a good CRC, so no frame is spent during training and four of the eight fall after the first retrain. Before the retrain the host lost new frames 60, 61 and 62 and the repair of 60, and its burst rule retrained the link. After the exchange the device sent frames 60, 61 and 62 of the new epoch, the host lost all three, the device repaired 60 once, and that repair was lost as well. While the 64-cycle repair hold ran, the device sent new frames 63 to 65, and at the first nak after the hold it repaired 60 to 62 back to back and sent frame 66 only after them. Frame 66 carried the replies of requests sent at 61,275 and 61,358 ns, which took 2,043 ns (3 replies) and 1,960 ns (4 replies). None of them was in a lost frame. They waited behind the three repairs.

The four bad frames after the retrain are a burst under the specification's rule, which counts 4 bad frames, data or idle, among 16 from the first bad one. The device's receive framer applies that rule and clears its count when it loses lock. The testbench host did not. It retrained on 4 bad frames in a row, reset its run only when it took a data frame, and kept the run across the retrain. It also tripped only when the run equalled the limit, so the second four bad frames took it from 5 to 8 and never retrained the link. The interface document said nothing of the host's burst rule. The injection does what its option says and was not changed, and neither was `model/check.py`.

The host now counts bad frames as the device does, idle frames included, and starts its count afresh with the first frame after every lock. A retrain by this rule beyond the listed bursts opens a window of its own at the frame that completes the count. The window is opened from an event, because the host can leave framing within the same nanosecond as its count trips, and a 1 ns poll then records the window against the wrong retrain count (first attempt, in l2-crc-burst-reply, "window 1 (crc_reply) still open at the end, no retrain seen"). The interface document now requires the rule of the host, and the specification says that the count restarts at every lock.

## Runs

"Before" is commit 76081ae and "after" commit 4f6d5f9 with the document changes of 23f6e66. The after images ran `make BUILD=... link-exchange tagmap-unit lint sim-resets sim-ci tb-lint tb-icarus` (run with `-k -j6`). The before figures of flow come from `make .../flow-crc-burst-reply.outcome` on 76081ae, and those of l2-crc-burst-reply from an L2 image built from an archive of 76081ae and run on the same scenario folder. The timeline above comes from a debug copy of 76081ae that printed every frame the host received and every repair and nak of the transmit framer, which is not committed.

```
76081ae flow  62149792 TR host link rx DATA seq 60 ack 142 nak 0 gap 0 ep 1 crc 1 inj 1 exp 60 held 0 bad_run 7
76081ae flow  62559167 TR dev nak ack 59 gap 2 set 1 recent 0 age 74 resume 1 base 60 framing 1 exch 0
76081ae flow  FAIL 3 replies exceed 2000 ns, worst 2043.0 ns
4f6d5f9 flow  62149792 ps window 1 opens: crc_reply
4f6d5f9 flow  link: 2 host retrains, 2 after bad frame bursts, 0 realignments inside windows
4f6d5f9 flow  FAIL summary.txt: reply frames were corrupted but the device replayed none
4f6d5f9 l2    FAIL summary.txt: reply frames were corrupted but the device replayed none
```

| Scenario | Figure | 76081ae | 4f6d5f9 |
|---|---|---|---|
| flow-crc-burst-reply | retrains | 1 | 2 |
| | worst outside the windows | 2,043 ns, 3 replies over 2 us | 1,335 ns |
| | worst across a window | 27,710 ns | 52,210 ns |
| | `model/check.py` | fail, latency bound | fail, no replay seen |
| l2-crc-burst-reply | retrains | 1 | 2 |
| | worst outside the windows | 1,318 ns | 1,335 ns |
| | worst across a window | 27,910 ns | 52,260 ns |
| | `model/check.py` | pass | fail, no replay seen |
| L2, reply frames 100, 102, 104 and 106 bad, `--burst-limit 4`, seed 451 (not in a list) | retrains | 0 | 1 |
| | worst outside the windows | 2,710 ns, 20 replies over 2 us | 1,543 ns |
| | `model/check.py` | fail, latency bound | pass |

A request across the second retrain waits about 52 us, since the two retrains follow each other by about 1 us.

## Double faults

The round trip of a reply repair in flow-crc-burst-reply was 500.0 ns from the lost frame's arrival at the host to its repair's arrival, in both epochs (36,649.8 to 37,149.8 ns and 61,649.8 to 62,149.8 ns). A lost repair is seen by the host only when the repair would have arrived, and a second repair needs another round trip, so even with no hold the lost repair of run `link-repair` (1,543 ns for one lost frame, 2,210 ns with the repair lost) would take about 2,040 ns. A request frame and the reply frame of its requests lost together (2,143 ns) have no hold to remove, only two round trips in series. The flow image offers 75 M/s against 132 M/s of reply slots, but its frames already leave back to back with about 12 of 22 slots filled, so a second copy of every reply would need 150 M/s, and both misses are at 120 M/s L2. No design change was made and the two cases were not run again.

## Failed or not checked

Both crc-burst-reply scenarios now fail only `model/check.py`'s rule that corrupted reply frames must show at least one replay, and both are listed in `tests/cases/resets.known`. Every bad reply frame lies inside one of the two bursts, and the two repairs the device sent (its resent counter reads 2) were among the bad frames, so the host sees none. The rule was left as it is. It fails any scenario whose bad reply frames all lie inside bursts, unless a repair happens to arrive with a good CRC before a burst completes, because a retrain discards the unacknowledged frames instead of replaying them. Every other scenario of `sim-resets` and `sim-ci`, the stand-in's planted faults, `link-exchange`, `tagmap-unit`, `lint` and `tb-icarus` passed. `tb-lint` fails on five WIDTHEXPAND warnings in lines this change does not touch, and 76081ae gives the same five.

Not run: the release set, `make test`'s other targets, synthesis and place and route (no RTL changed). The link protocol model takes a retrain as a free event, has no burst count and was not changed. The rule's restart at lock was checked only in the two crc-burst-reply scenarios and the spaced case above.

## Replay rule

The rule that corrupted reply frames must show a replay was wrong for frames that a burst's retrain takes, because a retrain answers their tags with errors and never resends them. The testbench host now counts, for every burst that retrains it, the injected frames inside that burst, and writes the total to `summary.txt` as `reply_errors_retrained`. `model/check.py` requires a replay only when more reply frames were injected than bursts took, and fails a count larger than the injected frames. Its unit test covers both cases and a frame taken by a burst, and fails on a log that claims more retrained frames than were injected and on one with a frame outside a burst and no replay.

`make -j8 sim-resets` at commit 3510b3e with this change (working tree, committed after the run): all 43 scenarios pass and `tests/cases/resets.known` is empty. `make sim-ci tb-icarus tb-lint pytest` passed as well.

```
reset and retrain windows: crc_reply 36650-61075, crc_reply 62166-86025
crc errors injected / replays seen / reply errors retrained: 8 / 0 / 8
l2-crc-burst-reply: PASS
flow-crc-burst-reply: PASS
```
