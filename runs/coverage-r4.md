# coverage-r4: coverage on the release 1.3 RTL

`make sim-coverage TB_JOBS=4` on the main tree at commit c8b1bcb, whose RTL is that of commit e867f0d
(run `full-r6`), with the CI, empty-table and reset sets, which now include the five backlog
scenarios. It passed, with no change to `tests/cases/coverage.waived`:

```
image l2
  total (all files)                      2566 / 2617    98.1 %  158790 / 180022  88.2 %
image flow
  total (all files)                      2567 / 2617    98.1 %  169080 / 197406  85.7 %
all images: 2568 of 2617 lines reached by some image, 98.1 %
PASS
```

The six lines added to the transmit framer for the owed-error count are reached, and the framer's
366 lines are all reached in both images. The toggle figures were not examined.
