# sim-netlist-r3: the netlist runs on the release 1.2 RTL

`make -j2 TB_JOBS=4 sim-netlist-l2 sim-netlist-flow` in the clone of run `full-r5` (commit
db6e1db), on the netlists that `make full` synthesized there, after CI and the coverage run.

| Image | Build | Replies | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|---|
| L2 | 33 min with the netlist export | 160 | 1,410 / 1,285 | PASS |
| flow | 35 min | 160 | 1,518 / 1,435 | PASS |

Both empty-table scenarios pass on the synthesized netlists with the framer's new intake rule, the
128-entry note queue in block RAM and the registered counter events, against 1,393 / 1,310 and
1,518 / 1,435 ns on the release 1.1 netlists (run `sim-netlist-r2`). The runs are two-state,
without cell delays, and on the synthesized rather than the routed netlist, as before.
