# ci-r19: CI on the release 1.1 tree

`.ci/run` in a fresh clone of commit 73f1ca3, with an empty home and its build folder outside the
clone (`env -i PATH=$PATH HOME=$(mktemp -d) BUILD=<cache folder> bash .ci/run`). Later commits
change documents and run records only.

It passed in 4,182 s (70 minutes). It ran beside `make full` (run `full-r3`), whose seven locked
routes and release simulations held 10 to 15 cores for most of that time, and beside
`make release`, the coverage run and the netlist builds, so the figure says nothing of the twenty
minutes CI aims at. The planted faults of `tests/cases/mutants.csv` took the last 44 minutes,
each rebuilding an image on the loaded machine.

```
mutant 6 (literal-plus-one at rtl/core/le_route.sv:44): caught by make ... sim-smoke
6 passed, 0 failed
```

Every stage of `make test` passed: the self-tests, including the new full-size verdict's 28 cases,
the FIFO testbench with its stopped-clock scenarios and its self-test in both simulators, the unit
testbenches, lint, the CI, empty-table and 66 reset scenarios with the testbench's planted faults,
both images four-state in Icarus, synthesis and packing, and the six planted design faults.

A run on an idle machine was not made, so the CI time of this tree alone is not known.
