# sim-netlist-r4: the netlist runs on the release 1.3 RTL

`make sim-netlist-l2 sim-netlist-flow TB_JOBS=4` in the main tree at commit 1be1783, whose RTL is
that of commit e867f0d (run `full-r6`), on netlists synthesized there, after the coverage run.

| Image | Build and run | Replies | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|---|
| L2 | about 30 min with the netlist export | 160 | 1,409 / 1,285 | PASS |
| flow | about 24 min | 160 | 1,518 / 1,435 | PASS |

Both empty-table scenarios pass on the synthesized netlists with the owed-error count, against
1,410 / 1,285 and 1,518 / 1,435 ns on the release 1.2 netlists (run `sim-netlist-r3`). No owed
error arises in these scenarios, so the count's rule is not exercised on the netlist. The runs are
two-state, without cell delays, and on the synthesized rather than the routed netlist, as before.
