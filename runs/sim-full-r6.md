# sim-full-r6: the release set at commit a68e844

`make -k -j3 sim-full` from a clean export of commit a68e844: the grant block with the fetch at G + 2, the SRAM reset handling, the transmit timing work, the link retrain with epochs and the outstanding-tag map, and the shell lock's netlist rules. The set is that of run `sim-full-r5` with two scenarios added, `l2-long-retrains` and `flow-long-retrains`: a million lookups at the full rate of each image with 40 CRC errors injected in each direction and three retrains, forced by a receive reset, a transmit reset and a core reset in turn, each at a set request frame. Every reply is checked against the model by `model/check.py`. The 2,000 ns limit applies to every request that no reset or retrain window crossed, and a request in flight across a window may be answered with status error. The run took 50 minutes 44 seconds of wall time beside place-and-route runs.

| Scenario | Rate (M/s) | Latency mean / p99 / max (ns) | Peak outstanding | `check.py` |
|---|---|---|---|---|
| l2-uniform | 120.00 | 1,010 / 1,105 / 1,740 | 144 | PASS |
| l2-zipf | 120.00 | 1,011 / 1,097 / 1,760 | 144 | PASS |
| flow-uniform | 75.00 | 1,001 / 1,081 / 1,733 | 119 | PASS |
| flow-zipf | 75.00 | 1,001 / 1,081 / 1,741 | 136 | PASS |
| l2-hot1 | 120.00 | 1,002 / 1,072 / 1,133 | 140 | PASS |
| flow-hot1 | 75.00 | 998 / 1,059 / 1,059 | 82 | PASS |
| l2-hot2-limit (72 M/s) | 72.00 | 1,002 / 1,072 / 1,137 | 84 | PASS |
| flow-hot2-limit (72 M/s) | 72.00 | 1,002 / 1,072 / 1,137 | 84 | PASS |
| l2-hot2-beyond (120 M/s offered) | 74.98 | 1,871 / 1,983 / 2,010 | 144 | PASS, no latency limit |
| l2-long-retrains | 112.47 | 1,033 / 1,145 / 46,278 | 144 | PASS |
| flow-long-retrains | 74.10 | 1,017 / 1,081 / 45,892 | 144 | PASS |

The mean is taken from `replies.txt` (reply time less send time), p99 and the maximum from the testbench's summary line.

Against run `sim-full-r5` the mean rose by about 21 ns, which the extra dispatch cycle (13.3 ns) and the transmit framer's added stage (8.3 ns) account for. The worst of the main runs is 1,733 to 1,760 ns, within the 2 us bound, and the run beyond the per-bank limit gave 2,010 ns as before.

In the two long runs every lookup was answered once and matched the model, and the table read back intact. In l2-long-retrains 253 replies carried status error, every one for a request in flight across a retrain, and the worst latency of a request outside every window was 1,794 ns (flow 155 and 1,746 ns). A request in flight across a retrain waits about 46 us, because every retrain recalibrates each lane's input delay (35 to 40 us). From the flow log:

```
counter 36 receive retrains   2
counter 37 transmit retrains  1
link: 78223 reply frames, 19307 idle, 92 out of sequence, 40 replays, 40 injected, 2 retrains
host: 1000000 lookups sent, 1000000 replies, peak 144 outstanding, 100 commands, 1 SPI retries
```

The commits after a68e844 put the acknowledgement stage back into the transmit framer (18ca6fa), rewrite two assignments for Icarus (ba26f2f) and change the floorplan. This set was not run on them. `make sim-ci` and `make sim-resets` were run on 18ca6fa and ba26f2f (run `sim-resets`).
