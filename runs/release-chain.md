# release-chain: make release on the routes of run pnr-r16

`make -j2 release` ran on a scratch build folder laid out with the netlists and routes of run `pnr-r16`, so that no synthesis or route was needed. `synth/` held links to that run's netlists and logs, `pnr/` to the L2 seed 1 reference and `locked/` to the locked flow seed 4 and, for one run, L2 seed 2. The stamps were written from the current tree and dated before the netlists. The shell, core, top-level and constraint stamps equal those of `pnr-r16`. The place-and-route stamp differs, because commits 3a97476 and 443f781 changed comments and docstrings of `flow/floorplan.py` and `flow/hold_floorplan.py` and no code. `nextpnr-ecp5` and `yosys` were shadowed on `PATH` by scripts that refuse any work (nextpnr still answers `--version`), so a stale stamp would have failed the run instead of routing.

Each run summarized both logs, ran the crossing check, the hold check and `ecppack --compress` on each release route and compared the shells of every pair, then wrote the manifest. A full run took 1 min 46 s to 2 min 6 s beside other jobs.

| Run | Commit | Seeds (L2, flow) | Result |
|---|---|---|---|
| 1 | 44dd789, `doc/handoff.rst` untracked | 1, 4 | fails: `MISS: the tree is dirty: 1 paths, first ?? doc/handoff.rst` |
| 2 | 982c0a4, clean | 1, 4 | manifest written |
| 3 | 982c0a4, clean | 2, 4 | fails: `no comparison of pnr/l2-s1 and locked/l2-s2`, and `no comparison of locked/l2-s2 and locked/flow-s4` |
| 4 | 1a9b579, clean | 2, 4 | manifest written, every release file redone |
| 5 | 1a9b579, clean | 1, 4 | manifest written, every release file redone |

## Stale release files

Run 3 switched the L2 release seed from the reference to the locked seed 2. The manifest failed on the shell comparison, which still held only the pair of run 2, but the L2 hold report, crossing report and bitstream were also those of seed 1, because each release file depended only on its route's configuration and the seed 2 route was older than them. The manifest did not see those three. Commit 1a9b579 makes every release file depend on a stamp of the chosen routes, and the manifest now fails when the hold report names another SDF than the release route's. Run 4 redid all of them.

## Figures

Manifest of run 5 (routes of run `pnr-r16`):

```
l2: seed 1, route pnr/l2-s1
  rx_clk        121.40 MHz against  120.02 (+1.15 %)
  core_clk       85.16 MHz against   75.00 (+13.55 %)
  hold: worst slack 0.092 ns (core_clk to core_clk), 95000 paths, 0 faults
  crossings: 85 rows, 0 faults
  l2.bit 1553067 bytes sha256 aca8f7c6edcc821cb6d521b0b54c33f4179e09f6422782d0c32e1ec5663069e6
flow: seed 4, route locked/flow-s4, shell locked
  rx_clk        124.81 MHz against  120.02 (+3.99 %)
  core_clk       84.74 MHz against   75.00 (+12.99 %)
  hold: worst slack 0.092 ns (core_clk to core_clk), 109843 paths, 0 faults
  flow.bit 1646663 bytes sha256 ac449250497daae388c3604614396d1a3278a9c39a7243e5ccd62994e57a1c7c
shell pnr/l2-s1 against locked/flow-s4: 22247 cells, 165 pads, 192 pin tiles, 0 differ
trellis_database: no commit or version found, 223 ECP5 files, sha256 6606e5c5...
```

Every clock, the utilization and the hold slack equal the figures of run `pnr-r16`. The packed bitstreams of runs 2 and 5 are byte-identical, as is the flow bitstream of run 4. L2 seed 2 packed to 1,552,431 bytes, sha256 c0259ba5....

## Not checked

No synthesis or route ran, so `make release` from a clean checkout, with both netlists and routes built, has not run. The manifests of these runs name the commit of the scripts, not that of the routes' RTL (d6e2fa6), and are not a release. The bitstreams were checked for their preamble only and were not loaded into a device. The installed Trellis database has no commit or version, so the manifest records the digest of its ECP5 files.
