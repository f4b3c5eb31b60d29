# sim-release-r1: first long runs of both images

The first long Verilator runs of the real top level, each checked by `model/check.py` against its scenario. They were run on the working tree while the testbench and the update engine were still landing (between commits 201973f and 4f51973), and the exact tree of each run was not recorded. The figures are therefore provisional until the release list is run from a clean checkout with `make sim-full`.

| Run | Rate (M/s) | Worst latency (ns) | Lookups racing a command | Result |
|---|---|---|---|---|
| L2 uniform, 20k lookups offered at 120 | 120.05 | 1,418 | 70 | pass |
| L2 Zipf 0.99, 1M lookups, 400 commands, host -100 ppm | 120.00 | 1,412 | 726 | pass |
| Flow Zipf 0.99, 1M lookups, 400 commands | 75.00 | 1,348 | 436 | pass |
| L2 one hot key, 1M lookups, 100 updates of that key | 120.00 | 859 | 23,908 | pass |
| L2 two keys of one bank, offered 120 | 74.99 | 2,008 | 1,995 | pass with the latency check off |
| L2 two keys of one bank, offered 73 | 73.00 | 924 | 1,478 | pass |
| L2 two keys of one bank, offered 75 | 74.99 | 2,002 | 9,314 | fail: 55 replies over 2 us |

The two-key run at 75 M/s decided the per-bank limit. That rate equals one bank's fetch rate over distinct buckets, so the queue never drains, the host stays at its limit of 144 outstanding requests and the latency settles at the limit divided by 75 M/s plus the frame time. The specification now states the limit as 72 M/s, and the release list runs both images' two-key cases at 72 M/s.

Not run here: flow uniform, flow one hot key, flow two keys at the limit, and L2 uniform at the full million lookups.
