# coverage-r3: coverage on the release 1.2 RTL

`make -k -j4 TB_JOBS=4 sim-coverage` on the main tree at commit e2b83db, whose RTL is that of
commit db6e1db (run `full-r5`), with the CI, empty-table and reset sets, which now include the nine
retrain scenarios. It passed, with no change to `tests/cases/coverage.waived`:

```
image l2
  total (all files)                      2560 / 2611    98.0 %  158779 / 180012  88.2 %
image flow
  total (all files)                      2561 / 2611    98.1 %  169067 / 197396  85.6 %
all images: 2562 of 2611 lines reached by some image, 98.1 %
PASS
```

Against run `coverage-r2` three lines were added (the framer's intake and the counters' event
register) and all three are reached. The toggle figures were not examined.
