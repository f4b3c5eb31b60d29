# Top-level simulation, full-length runs

The release set is `make -j3 sim-full`: the nine scenarios of `tests/cases/release.list` on the Verilator images, three at a time, each checked by `model/check.py` with its default 2,000 ns latency limit, except `l2-hot2-beyond`, which is checked with no limit. The testbench was at commit bc2d23a and the design was the working tree at the same time, with `rtl/le_top.sv`, the shell top, the clocks, the SRAM port and the `sim/` models not yet committed. The set took 90 min of wall time. The simulator ran at 6 to 7 µs of simulated time per second on the uniform and Zipfian runs and at 16 to 20 µs/s on the hot-key runs.

Every run drives the link with the host clock 100 ppm slow, and every run has concurrent table commands over the SPI pins. The four main runs also have 8 ns of lane skew and two CRC errors in each direction.

## Results

| Scenario | Offered (M/s) | Commands | Rate (M/s) | Latency mean / p99 / max (ns) | Peak outstanding | `check.py` |
|---|---|---|---|---|---|---|
| l2-uniform | 120 | 400 | 120.00 | 818 / 917 / 1,439 | 144 | PASS |
| l2-zipf | 120 | 400 | 120.00 | 818 / 917 / 1,520 | 144 | PASS |
| flow-uniform | 75 | 400 | 75.00 | 806 / 899 / 1,392 | 104 | PASS |
| flow-zipf | 75 | 400 | 75.00 | 805 / 898 / 1,463 | 107 | PASS |
| l2-hot1 | 120 | 100 | 120.00 | 810 / 902 / 914 | 118 | PASS |
| flow-hot1 | 75 | 100 | 75.00 | 800 / 882 / 897 | 69 | PASS |
| l2-hot2-limit | 75 | 100 | 74.99 | 1,623 / 1,951 / 1,963 | 144 | PASS |
| flow-hot2-limit | 75 | 100 | 74.99 | 1,610 / 1,951 / 1,968 | 144 | PASS |
| l2-hot2-beyond | 120 | 20 | 74.99 | 1,887 / 1,952 / 1,966 | 144 | PASS, no limit |

The rate is replies per µs between the 10th and 90th percentile reply. Both images hold their required rate under uniform and Zipfian keys with the host 100 ppm slow, and every reply of the eight bounded runs is within 2 µs from pin to pin. From the l2-uniform log:

```
link: 99975 request frames, 12 resent, 2 naks and 0 timeouts seen, 2 injected
link: 49981 reply frames, 7757 idle, 4 out of sequence, 2 replays, 2 injected, 0 retrains
sram: A 445041 reads 122 writes, B 426365 reads 122 writes
host: 1000000 lookups sent, 1000000 replies, peak 144 outstanding, 400 commands, 1 SPI retries
summary: 1000000 replies, 120.000 M/s, latency max 1437 ns p99 916 ns, result pass
```

## Two keys in one bank

The two-key runs are limited by the bank, which serves 75 M/s over distinct buckets. At that rate the queue of the bank holds the host at its limit of 144 outstanding requests, so the latency is set by the host's window: 144 requests at 75 M/s is 1.92 µs, and the worst reply took 1.963 µs, 37 ns inside the bound. The run offered at 120 M/s ran at the same 75 M/s with the same latency, because the host's limit keeps the excess waiting on the host's side, where it is not counted. A host allowed more than 144 outstanding requests would see the pin-to-pin latency of this case grow past 2 µs.

## Not checked

The runs were made before the testbench checked the device's counters and before its retrain handling was changed. Domain resets are not part of this set. The L2 runs touched the outstanding limit of 144, which throttles the host for short spells, so their rate is that of a host at its limit rather than an unthrottled one.
