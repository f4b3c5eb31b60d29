# retrain-latency: latency after a link retrain on the current RTL

The six scenarios added to `tests/cases/resets.list` were run on the RTL of commit a8e4e1d with the testbench of commit d1e6610 (`make -j6 build/tb/resets/<name>.pass`), and then `make -k -j6 TB_JOBS=6 sim-resets` ran the whole list. The core and transmit scenarios reset the domain by CONTROL at request frame 55, about 5 us into full-rate traffic. The host stops offering as the reset asserts, offers again at the full rate once both directions carry frames, and loses the first two new reply data frames after the return (`--retrain-offer hold --reply-crc-after-retrain 1:2`). The receive scenarios keep the host's schedule through the retrain, so about 4,800 (L2) or 3,000 (flow) lookups follow at the link's peak, and they allow no request frame refused for room (`--retrain-offer keep --room-refusals 0`).

## Results

Bounded latency is that of requests that no window crossed, which includes every request sent after the return.

| Scenario | Result | Bounded worst | Sent after the return | Refused for room | Error replies in the window |
|---|---|---|---|---|---|
| l2-core-retrain-reply-pair | fail, 35 replies above 2,000 ns | 2,119 ns | 0.29 us | 0 | 83 |
| l2-tx-retrain-reply-pair | pass | 1,952 ns | 0.12 us | 0 | 128 |
| flow-core-retrain-reply-pair | pass | 1,735 ns | 0.21 us | 0 | 50 |
| flow-tx-retrain-reply-pair | pass | 1,802 ns | 0.12 us | 0 | 79 |
| l2-rx-retrain-backlog | fail, 1 frame refused for room | 1,902 ns | 0.86 us | 1 | 40 |
| flow-rx-retrain-backlog | pass | 1,068 ns | 0.78 us | 0 | 25 |

From l2-core-retrain-reply-pair:

```
31260100 ps window 0 opens: core
31260100 ps host offers no lookups until the link returns
55274800 ps window 0 closes after a retrain
55275000 ps host offers lookups again
56016459 ps host link: reply frame 30 discarded, 1 of 2 after epoch change 1
56183125 ps host link: reply frame 31 discarded, 2 of 2 after epoch change 1
FAIL 35 replies exceed 2000 ns, worst 2119.0 ns
```

From l2-rx-retrain-backlog, where the note queue to the transmit side had 8 entries of room and the receive FIFO 123, so the note queue refused the frame:

```
86674800 ps window 0 closes after a retrain
87368112 ps request frame refused for room: receive FIFO room 123, note queue room 8
FAIL 1 request frames refused for room (counter 0x33), the scenario allows 0
```

## Search for the receive scenarios

With the host's schedule kept and no clock offset or skew, no refusal was seen in L2 at 43, 60, 80, 100 or 120 M/s with the reset at request frame 40, 55 or 70 (seed 605), nor at 120 M/s with +100 ppm and 6,000 ps, seed 401 at request frame 150 (120 and 43 M/s), seed 611 at 60 M/s and seed 612 at 90 M/s. With -100 ppm and 3,000 ps, seeds 605 and 607 were refused one frame each, 0.69 us after the return, with 1,902 ns worst; seed 608 was not. The flow image with seed 606 was not refused at -100 ppm and 3,000 ps or at +100 ppm and 6,000 ps. These trials ran on the build of commit 9f1c203, whose schedule with `keep` is that of d1e6610.

## Other observations

On the build of commit 9f1c203, where `hold` stopped the host before its CONTROL write, every request was answered before the reset and the map owed nothing at the exchange. The two lost reply frames after the return still gave 2,210 ns in all four core and transmit scenarios, for the first requests sent 0.27 us after the return. With the host's default schedule (`pause`) and the same core reset and lost frames, seed 601 gave 2,110 ns and one frame refused for room 0.75 us after the return. Neither is among the listed scenarios.

## The rest of the list

`make -k -j6 TB_JOBS=6 sim-resets` passed the 66 earlier scenarios and the two flow scenarios and `l2-tx-retrain-reply-pair`, 70 of 72, and failed `l2-core-retrain-reply-pair` and `l2-rx-retrain-backlog` as above, so the target did not reach `tb/covers.py`. Run alone afterwards, `tb/covers.py` passed on the logs. The scenarios' digests are unchanged for the earlier entries.

## Not checked

The transmit reset passes in L2 on seed 602 (1,952 ns). Other seeds and positions were not tried for it. `make sim-ci` and `make tb-selftest` were not run with these testbench changes.
