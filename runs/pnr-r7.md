# pnr-r7: the grant block in the full images

Place-and-route runs of the whole top level with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --placer static --router router2 --threads 2`, the constraints file, `FLOORPLAN=split`, timing-driven, no allow-fail or allow-unconstrained option), from exports of the commits named, after `make synth`. Runs G and A to F share the netlists of commit 306569c, the first version of the grant block (run 15 of `ooc-dispatch`): the head stores, the age matrix and the grant logic in one block (`u_core.u_dispatch.grant`), registered pop commands to the entry stores beside the banks, and the fetch at G + 2. Runs A to F ran nextpnr by hand with the flow scripts changed as the table says, so that one netlist served every variant. Frequencies are nextpnr's after routing, in MHz.

## Results

| Run | Grant block | Carry chains | Router | Image | Seed | core_clk | rx_clk | tx_clk | sram_clk | Outcome |
|---|---|---|---|---|---|---|---|---|---|---|
| G1 | box x 47-81, y 17-92 (69 %) | mixed chains freed | router2 | L2 | 1 | 62.77 | 147.10 | 121.48 | 135.03 | routed |
| G2 | same | same | router2 | flow | 1 | | | | | strict legalisation unfinished after 25 minutes, stopped |
| G3 | same | same | router2 | flow | 2 | | | | | overused wires 5,130 at iteration 15, 8,313 at 27, stopped |
| A | box x 47-81, y 17-92 | held whole | router2 | L2 | 1 | | | | | 2,167 overused wires at iteration 39, stopped |
| B | box x 42-87, y 24-75 (76 %) | held whole | router2 | L2 | 1 | | | | | global placement still spreading after 3,287 iterations, stopped |
| C | none | held whole | router2 | L2 | 1 | 59.29 | 137.29 | 138.56 | 147.17 | routed |
| C | none | held whole | router2 | flow | 1 | 66.41 | 131.84 | 131.23 | 140.73 | routed |
| E1 | none | held whole | heap placer, router2 with rip-up | both | 1 | | | | | heap placer could not legalise a bank cell |
| E3 | none | held whole | router2 with rip-up | L2 | 1 | 74.88 | 144.09 | 142.09 | 151.08 | routed |
| E3 | none | held whole | router2 with rip-up | flow | 1 | 74.50 | 138.10 | 128.32 | 151.08 | routed |
| F1 | box x 40-95, y 20-85 (50 %) | held whole | router2 with rip-up | L2 | 1 | 74.80 | 127.57 | 128.07 | 128.22 | routed |
| F1 | same | same | same | flow | 1 | | | | | strict legalisation unfinished after 30 minutes, stopped |
| F2 | box x 45-90, y 24-80 (69 %) | held whole | router2 with rip-up | both | 1 | | | | | global placement still spreading, stopped |

capture_clk, mgmt_clk and the SPI clock met their targets in every routed run.

## Placement of the block

In run G1 the worst path ran from a head store's next stamp to a stamp comparator placed at x 99, outside the block's box:

```
grant.bank[6].head.next_stamp (79,32) -> comparator carry chain (99,39): 8.07 ns routing, 15.93 ns in all
```

The floorplan froze every carry chain whose cells wanted different regions, and nextpnr's own feed cells of a chain carry names of no region, so all 5,490 cells of the block's comparator chains were left to the placer. The floorplan now holds a chain whole to the one region its named cells want. With the chains held, the block filled 69 to 76 % of a box in the middle of the die, through which the traffic between the link, the banks and the SRAM ports also passes, and the router (run A) or the placer (runs B, F2) did not converge.

Without a box (run C) the block spread over about 50 by 50 tiles and its long wires detoured: 8.02 ns for 15 rows from a queue's `chosen` to the matrix update (L2), 10.36 ns for 22 rows from a head store's next stamp to a comparator (flow).

## Timing-driven rip-up

router2's `--tmg-ripup` rips up and reroutes the nets of failing paths as well as overused wires. On the placements of run C it raised core_clk from 59.29 to 74.88 MHz (L2) and from 66.41 to 74.50 MHz (flow), 0.02 and 0.09 ns short of 13.33 ns. The remaining worst paths still start at head stores that the placer had left at the die's edges:

```
E3 L2    grant.bank[1].head.next_stamp (42,5)  -> comparator (62,57):       8.79 ns routing
E3 flow  grant.bank[2].head.write      (70,28) -> picker advance (120,26):  5.54 ns routing
```

The loose box of run F1 keeps the head stores off the edges. Its L2 route reached 74.80 MHz, and its worst path was no longer in the grant loop but ran from the update engine's state at the right edge to the dispatch's admission counts at the left:

```
F1 L2    u_update.state (109,28) -> u_dispatch.load (19,54): 4.57 + 3.07 ns routing, 13.37 ns in all
```

The token request now crosses in a register of its own (commit c79bee2), the Makefile routes with `--tmg-ripup`, and the floorplan holds the block to the box of run F1 (commit a888b12).

Pictures: `img/pnr-l2-r7.png` (run F1, L2) and `img/pnr-flow-r7.png` (run E3, flow), in the colours of `flow/place_png.py`, with the grant block's head stores in pink and its picker in white.
