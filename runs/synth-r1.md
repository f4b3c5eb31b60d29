# synth-r1: first synthesis and packing of both images

The first synthesis of the whole top level (`flow/synth.tcl`, `synth_ecp5 -nowidelut`) and nextpnr packing (`--pack-only`) of both images. They ran on the working tree while units were still landing, between commits 65b8266 and 4f51973, so the figures are provisional and are repeated from a committed tree for the release.

Synthesis first failed at elaboration: `read_slang` could not see the ECP5 primitives, and with the cell library read by `read_verilog -lib` it rejected their parameters (`parameter 'CLKI_DIV' does not exist in 'EHXPLLL'`). The library's black-box file is now given to `read_slang` itself, which keeps the parameters.

| Image | LUT4 | CCU2C | DPR16X4 | FF | EBR | Packed logic cells | I/O |
|---|---|---|---|---|---|---|---|
| L2 | 30,911 | 3,071 | 1,029 | 31,313 | 139 | 45,521 (54 %) | 165 |
| flow | 33,041 | 3,071 | 1,509 | 34,987 | 139 | 50,531 (60 %) | 165 |

Packed logic cells are nextpnr's TRELLIS_COMB count, which includes the two halves of every carry cell and the logic half of every distributed RAM. The flow image is about 5,000 cells larger, almost all of it in the wider queue entries (480 more distributed RAM cells), as the review predicted for the queues. Synthesis took 11 minutes per image.

The read_slang front end elaborates the design flat, so this run gives no per-unit figures. Per-unit figures come from the out-of-context runs of each unit.
