# synth-r2: the shell and both cores as separate netlists, at commit 3dde17c

Both images synthesized from a clean export of commit 3dde17c with `make synth`: the shell once (`flow/synth_part.tcl`, top `le_shell`), each core alone (top `le_core` with its `VARIANT`), and each image stitched under `le_top` by `flow/stitch.tcl` without optimization across the boundary.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| shell, both images | 6,385 | 417 | 197 | 7,576 | 11 |
| L2 core | 25,321 | 2,551 | 960 | 24,772 | 128 |
| flow core | 27,199 | 2,519 | 1,312 | 28,146 | 128 |

Both stitched images contain the same 14,732 shell cells under the same names. The first stitch did not: it ran `opt_clean` after flattening, which removed shell cells whose outputs the L2 core leaves unused (14,421 shell cells in L2 against 14,509 in flow). The stitch now only flattens. Three earlier attempts failed on the way and were fixed in the script: `read_slang` needs the parts' sources and the primitive library to parse the black-boxed instances, the black-box instances carry every parameter of their module and must have them removed before the synthesized parts are read, and the primitive library's simulation modules must be deleted before the JSON is written.

The flow core is 1,878 LUT4 and 352 distributed RAM cells larger than the L2 core, which is the wider queue entries and match keys. The L2 core's 25,321 LUT4 and the shell's 6,385 are below the plan's 48,400 LUT total even counting each carry cell as two LUTs.
