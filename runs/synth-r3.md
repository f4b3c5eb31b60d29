# synth-r3: the netlists of commit f64d458

`make synth` on an export of commit f64d458 (yosys 0.69 with `synth_ecp5 -nowidelut`), the same flow as run `synth-r2`: the shell once, each core alone, each image stitched without optimization across the boundary.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| shell, both images | 7,067 | 526 | 197 | 7,983 | 11 |
| L2 core | 29,610 | 2,360 | 960 | 28,416 | 128 |
| flow core | 31,702 | 2,358 | 1,312 | 33,555 | 128 |

Against run `synth-r2` (commit 3dde17c), the L2 core grew by 4,289 LUT4 and 3,644 FF and the shell by 682 LUT4 and 407 FF. The core's changes in between are the queues' and picker's rework (each next state selected by one hand-placed LUT4, run `ooc-dispatch`) and the per-bank beat output of the read token's bucket (run `pnr-r3`), whose one-hot select of eight 36-bit beats is five LUT4 per output bit by its structure, about 180 per bank. The shell's changes are the async FIFO's reset exchange, registered room and pointer decode. The growth was not measured unit by unit.

Packed by nextpnr (run `pnr-r3`), the L2 image takes 51,389 of 83,640 logic cells (61 %), 36,149 flip-flops (43 %) and 139 of 208 EBRs, and the flow image 55,589 logic cells (66 %), 41,288 flip-flops (49 %) and 139 EBRs. Both use 165 of 365 I/O pins.
