# pnr-r17: the frozen shell reference and both images locked to it

The RTL and place-and-route scripts of commit beaaf0e hold every change to the shell: the receive clock's changes of run `rx-margin`, the transmit framer's fix for a retrain in the cycle an acknowledgement is taken (R34), the second copy of each repair frame (run `link-double-fault`), MISO launched on the rising SCLK edge (run `io-budget`), the register port's hooks for later core commands and counters (run `regs-sram-race`), and the hold pass's pair move. Later commits change the testbench, the documents and the release manifest's parser, and none changes `rtl/`, `sim/`, `constraints/` or `flow/` apart from `flow/manifest.py`.

A clean clone of that commit ran `make synth`, then `make pnr` for L2 seeds 1 and 2, each unlocked, and, once seed 1 had written its placement, the seven routes of `make pnr-locked` with `SHELL_LOCK` set to it, two threads each. Every route used the Makefile's defaults (`FLOORPLAN=tiles`, `HOLD_MOVE=1`, the static placer and router1). `make pnr-locked` then compared the shells of all 28 pairs, and `make release` checked the reference and flow seed 4 and packed both bitstreams.

The first start of both references stopped in the pre-route hold pass, because nextpnr's Python binding iterates a net's users only in a `for` statement:

```
TypeError: 'nextpnrpy_ecp5.PortRefVectorIterator' object is not iterable
```

The pass now counts them in a loop and keeps any flop whose driver it cannot judge (commit beaaf0e), and both references were started again.

## Results

Every route meets every clock and the hold check, and the routed crossing check reports 0 faults on every route. Figures are routed MHz.

| Route | core_clk | tx_clk | rx_clk | sram_clk | mgmt_clk | SPI clock | capture_clk |
|---|---|---|---|---|---|---|---|
| target | 75 | 120 | 120 | 120 | 50 | 50 | 120 |
| L2 s1, reference | 93.55 | 155.62 | 149.75 | 160.69 | 125.19 | 196.16 | 217.01 |
| L2 s2, locked | 90.29 | 156.67 | 153.99 | 167.34 | 128.72 | 196.16 | 217.01 |
| L2 s3, locked | 84.92 | 153.85 | 146.37 | 174.40 | 124.97 | 203.05 | 217.01 |
| L2 s4, locked | 88.29 | 153.19 | 149.45 | 171.88 | 128.70 | 203.05 | 217.01 |
| flow s1, locked | 80.65 | 151.49 | 144.30 | 162.68 | 127.21 | 196.16 | 217.01 |
| flow s2, locked | 81.73 | 154.08 | 153.99 | 171.53 | 124.04 | 203.00 | 217.01 |
| flow s3, locked | 79.74 | 153.70 | 145.16 | 170.21 | 131.72 | 195.69 | 217.01 |
| flow s4, locked | 81.19 | 156.54 | 145.50 | 159.01 | 130.99 | 203.05 | 217.01 |
| L2 s2, unlocked | 92.64 | 149.10 | 152.95 | 156.74 | 120.67 | 212.36 | 259.20 |

rx_clk reaches 144.30 to 153.99 MHz, 20.2 to 28.3 % above 120 MHz, against 121.40 to 124.81 MHz in run `pnr-r16`. The worst hold slack is 0.092 ns on every route. The hold pass left no DIB flop beside an EBR row on any route:

```
hold move: 1082 DIB flops, 900 moved, 0 left          (L2 seed 1)
hold move: 889 LUT RAM write flops, 11 moved, 0 left
hold move: 1786 DIB flops, 1320 moved, 0 left         (flow seed 4, locked)
```

All 28 pairs of the eight routes compare equal (`flow/compare_shell.py`):

```
shell cells: 22589 and 22589, 0 placed differently, 165 pads, 258 pin tiles and 11 clock tiles compared
```

The worst rx_clk path of the reference runs from `drained` through the accept decision into the drain address, and the worst core_clk path from one bank's fetch flag through the second-fetch chain of banks 4, 9, 10, 14 and 15, 9.2 ns of routing.

| Image | Logic cells | Flops | LUT RAM | EBR |
|---|---|---|---|---|
| L2 | 58,304 (70 %) | 38,751 | 1,396 | 142 |
| flow | 63,508 (76 %) | 45,128 | 1,748 | 142 |

![L2 seed 1, the reference](img/pnr-l2-r17.png)
![flow seed 4, locked](img/pnr-flow-r17.png)

## Region fill

`make regions` on the same netlists gives each bank box's logic cells against its box's logic sites. The bank cells alone fill 28 to 53 % of their boxes in L2 and 29 to 54 % in flow, bank 12 the fullest. With the free cells that the placer may put there spread evenly, the densest boxes are bank 12 at 88.3 % and bank 8 at 84.9 % (L2), so a growth of a tenth in the match units takes bank 12 to about 94 % by that measure. The link's region holds 9,820 logic cells in 14,592 sites (67 %).

## Release and a second checkout

`make release` in the same clone, with the release seeds of the Makefile (L2 seed 1, the reference, and flow seed 4), wrote the manifest with every clock above, the worst hold slack and the bitstreams' digests (`build/release/manifest.txt`). It first stopped with two misses, because the manifest read the shell comparison's line in the form before the comparison counted clock tiles. The parser now reads the current line and fails when no clock tile is compared (commit c2820ab).

A second clean clone of commit beaaf0e ran `make synth`, the reference route and, once its placement was written, flow seed 4 with the shell locked to it, and then `make release`, which stopped at the manifest on the same parser miss. Checked out at commit c2820ab, its `make release` redid only the manifest and passed. The two clones' netlists, placement files and routed configurations of both routes are byte-identical, and so are their bitstreams and manifests:

```
2692b461882bd05b6984fd33f1e8f989a5fcfd723d0308f765d6814f2ae98987  l2-s1.config (both clones)
9dea646ebf8247c02f2f274aede2d490178b75575400ddb900a092dd38d59695  l2.bit (both clones)
72ad464c9e1d1d63ef46738a66a5a8464b525b2e84ba966892e3faeca7ffacd9  flow.bit (both clones)
```

## Not run

No unlocked flow route was run. The shell's routing is not locked, so the register port's pin paths differ between the reference and flow seed 4 by up to 0.60 ns, and `make io-budget` fails on that difference, as it did on the routes of run `pnr-r16` (run `io-budget`).
