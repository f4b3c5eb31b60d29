# ci-r21: CI on the tree with the owed-error share

`.ci/run` in a fresh clone of commit 90a04dc, with an empty home and its build folder outside the
clone (`env -i PATH=$PATH HOME=$(mktemp -d) BUILD=<cache folder> bash .ci/run`). The RTL is that of
the release (commit e867f0d), and the tree holds the framer testbench's `+peak` case and the five
backlog scenarios.

It passed in 73 minutes, beside the seven locked routes and the release simulations of `make full`
(run `full-r6`) and, for its last half hour, `make sim-coverage`, so the figure again says nothing
of the twenty minutes CI aims at.

```
framer_owed_live: pairs: last error 1441 cycles after the exchange (bound 1492), 1578 replies placed from the first owed tag (bound 1584), 1434 of them live (0.909, 120.0 M/s), 10 to 10 live replies between errors
l2-core-hot-retrain-backlog-wait: crossing wait max ns: 27310.0 (lookup 638, limit 60100)
6 passed, 0 failed
```

Every stage of `make test` passed: `make link-exchange` with `+interleave` and `+peak`, all 80
scenarios of `tests/cases/resets.list` with the four double-fault scenarios held to 2,943 ns, the
CI and empty-table scenarios, both images four-state in Icarus, synthesis and packing, and the six
planted design faults. The retrain scenarios gave the figures of run `retrain-backlog`:

| Scenario | Worst, requests no window crossed | Crossing wait |
|---|---|---|
| l2-core-retrain-reply-pair | 1,819 ns | |
| l2-tx-retrain-reply-pair | 1,777 ns | |
| l2-core-pause-reply-pair | 1,810 ns | |
| l2-rx-retrain-backlog-wait | 1,151 ns | 45,705 ns |
| l2-core-retrain-backlog-wait | 1,152 ns | 44,264 ns |
| l2-core-hot-retrain-backlog-wait | 1,152 ns | 27,310 ns |
| flow-rx-retrain-backlog-wait | 1,075 ns | 45,272 ns |
| flow-core-retrain-backlog-wait | 1,097 ns | 42,831 ns |

Later commits change the makefile's reference and flow release seeds, which CI does not route, the
framer testbench's code that builds reply queue entries (commit e8c3278, whose ten `make
link-exchange` cases, run by hand, print the figures of this run), the documents and the run
records.
