# sim-netlist-r2: the netlist runs on the release 1.1 RTL

`make -j2 TB_JOBS=3 sim-netlist-l2 sim-netlist-flow` in the clone of run `full-r3` (commit
5366033), on the netlists that `make full` synthesized there, beside CI and the coverage run.

| Image | Build | Simulation | Replies | Latency max / p99 (ns) | `check.py` |
|---|---|---|---|---|---|
| L2 | 33 min (Verilator's wall time) | 81 s | 160 | 1,393 / 1,310 | PASS |
| flow | 31 min | 88 s | 160 | 1,518 / 1,435 | PASS |

Both empty-table scenarios pass on the synthesized netlists, with the async FIFO's handshake, the
lock status copies and the receive queue's output register, against 1,376 / 1,293 and 1,518 / 1,393
ns on the release 1.0 netlists (run `sim-netlist`). The runs are two-state, without cell delays,
and on the synthesized rather than the routed netlist, as before.
