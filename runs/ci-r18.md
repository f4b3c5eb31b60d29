# ci-r18: CI from a fresh clone on the release RTL

`.ci/run` in a fresh clone of commit 751fbf6, with an empty home and a fresh build folder, which runs `make -j6 test`. The commit holds the RTL of the release routes (run `pnr-r17`) and every test added with it: the SRAM port's unit testbench, the transmit framer's `+take` and `+stress` cases, the register port's SRAM stop sweep, the covers, the four-state run of both images, and the self-tests of the coverage script, the manifest and the I/O budget script.

It passed in 5,985 s. It ran beside the eight routes of run `pnr-r17`, a second reference route, the release set of run `sim-full-r11` and a second synthesis, at a load of 15 to 20 on 15 cores, so its time says nothing of the twenty minutes that CI aims at. The mutants stage alone took about 65 minutes of it, each planted fault building its own testbench.

```
rc=0 seconds=5985
```

The reset set ran 52 scenarios, of which the two request-plus-reply scenarios failed as `tests/cases/resets.known` lists them and the other 50 passed, and every cover named by a scenario was above zero.

## A second run

`.ci/run` again, in a fresh clone of commit 97df440, on a machine that ran only the coverage and netlist runs beside it. Its later commits over 751fbf6 change the testbench host's MISO figures to those of the release routes, the manifest's parser and self-test, and documents. Every stage before the planted faults had passed 41 minutes after the start, with the same 66 scenario and self-test results as above, including `sim-ci` with the host sampling at -737 ps and the manifest self-test's 28 cases. The planted faults had reached the second of six when the work was committed, so this run has no result, and its time is not known.
