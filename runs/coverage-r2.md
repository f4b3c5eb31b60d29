# coverage-r2: coverage on the release 1.1 RTL

`make -j5 TB_JOBS=3 sim-coverage` on the main tree at 069331d, whose RTL is that of commit 5366033
(run `full-r3`), with the CI, empty-table and reset sets, which now include the stopped-clock,
after-traffic and lock status scenarios. It passed, with no change to
`tests/cases/coverage.waived`:

```
image l2
  total (all files)                      2557 / 2608    98.0 %  158336 / 179520  88.2 %
image flow
  total (all files)                      2558 / 2608    98.1 %  168615 / 196904  85.6 %
all images: 2559 of 2608 lines reached by some image, 98.1 %
  rtl/common/le_async_fifo.sv              98 / 98     100.0 %    3405 / 3502    97.2 %
PASS
```

The line figures equal those of run `coverage` on the release 1.0 RTL. Every line of the async
FIFO's new handshake is reached in the images. The toggle figures were not examined.
