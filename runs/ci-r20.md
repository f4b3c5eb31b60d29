# ci-r20: CI on the release 1.2 tree

`.ci/run` in a fresh clone of commit 6fb8b67, with an empty home and its build folder outside the
clone (`env -i PATH=$PATH HOME=$(mktemp -d) BUILD=<cache folder> bash .ci/run`). The RTL is that of
the release (commit db6e1db); the commit adds the final forms of two reset scenarios. A first run at
db6e1db was stopped after 21 minutes when the scenario list changed.

It passed in 4,383 s (73 minutes), beside `make full` (run `full-r5`), whose eight routes and
release simulations held most cores for the first hour, so the figure says nothing of the twenty
minutes CI aims at.

```
mutant 6 (literal-plus-one at rtl/core/le_route.sv:44): caught by make ... sim-smoke
6 passed, 0 failed
```

Every stage of `make test` passed, including `make link-exchange` with the new `+interleave` case,
all 75 scenarios of `tests/cases/resets.list` (the nine retrain scenarios among them, none refused
a frame for room) with the four double-fault scenarios held to 2,943 ns, the CI and empty-table
scenarios, both images four-state in Icarus, synthesis and packing, and the six planted design
faults.

Later commits change `flow/io_budget.py`, whose self-test (`make io-selftest`, part of `make test`)
was run by hand with its new per-route case and passed, the documents and the run records.
