# retrain-backlog: the wait of a request across a retrain beside the host's backlog

`model/check.py` takes `crossing_wait_max` and fails a run in which a request in flight across a
retrain window is answered later than that many ns after its first bit, or in which no request
crosses one. Five scenarios with the specification's 60,100 ns were added to
`tests/cases/resets.list`: receive and core resets at request frame 55 in both images with the
host's schedule kept through the retrain (`--retrain-offer keep`), so that after the return the host
sends its backlog at the link's peak for about 115 us, and an L2 core reset with one hot key. Each
also allows no request frame refused for room and holds every other request to 2,000 ns.

The runs before the mend used the testbench image of commit c556df8 (the framer of 616c5a7) with the
scenario folders less their `crossing_wait_max` line, which that testbench did not yet accept, and
`model/check.py` on the listed folders. The runs after it used the merge of e867f0d.

| Scenario | Crossing wait, before | After | Others, worst |
|---|---|---|---|
| l2-rx-retrain-backlog-wait | 45,689 ns | 45,705 ns | 1,151 ns |
| l2-core-retrain-backlog-wait | 44,931 ns | 44,264 ns | 1,152 ns |
| flow-rx-retrain-backlog-wait | 45,272 ns | 45,272 ns | 1,075 ns |
| flow-core-retrain-backlog-wait | 42,831 ns | 42,831 ns | 1,097 ns |
| l2-core-hot-retrain-backlog-wait | 141,977 ns, FAIL | 27,310 ns | 1,085 ns before, 1,152 ns after |

In the hot-key scenario the host sent 132.0 M/s in every 10 us after the return for 110 us. On the
earlier framer 81 of its 82 error replies left 0.8 to 3.5 us after the return, and the last 117.7 us
after it, once the backlog had ended. On the mended framer the last left 3.0 us after the return.

Only the hot-key scenario fails before the mend. In the others the owed errors leave 0.8 to 9.3 us
after the return, because the reply queue still empties now and then. At the link's peak the host's
loop from a request frame to its reply takes about 1.1 us, which needs about 145 tags at 132 M/s,
so a host at its limit of 144 cannot keep the reply link full while errors hold some of its tags. One
hot key lowers the latency to 1,068 ns p99, and then the last few errors meet a queue that never
empties. A search of 171 runs on the earlier framer (receive and core resets and reply CRC bursts at request frames 30 to 80,
-100 to +100 ppm, 0 to 6,000 ps of skew, full and empty tables, uniform, Zipfian, absent and hot
keys, lost reply frames after the return, a reply CRC burst) found one other failing case, the same
core reset with one hot key at request frame 65 (141,644 ns). No receive reset failed, because its
30 to 45 errors leave before the first reply to a new request. A reply CRC burst of eight frames,
which retrains twice, reached 57,210 ns across both retrains.

The nine earlier retrain scenarios pass on the merge with the figures of run `retrain-replies`
(1,068 to 1,819 ns), except l2-core-pause-reply-pair at 1,810 ns against 1,727 ns.

## Found and not followed up

- With the host's acknowledgements held back (`--ack-lag 2`, 4 or 8) and its schedule kept through a
  receive or core reset, the testbench host fails on error replies for tags it had already freed
  (`reply for tag 78, which has no request outstanding`), on the earlier framer. The exchange answers
  the tags of every reply frame that the host's first acknowledgement of the new epoch does not
  cover, which with the lag includes frames the host received. The host model discards second
  replies only for frames held ahead of a gap.
- The L2 core reset with one hot key at request frame 50, +100 ppm and 3,000 ps of skew refuses one
  request frame for lack of receive FIFO room (receive FIFO room 0, note queue room 122) on both
  framers.
