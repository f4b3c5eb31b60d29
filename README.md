# chiusi-nse lookup engine

An exact-match lookup coprocessor for the Lattice ECP5 LFE5U-85F-7BG554C. A network processor sends lookup requests over a 24-lane LVDS link at 480 Mb/s per lane, and the engine answers each one with a miss, a hit with a 28-bit result, or an error, over a 12-lane link. Keys are hashed into 16 on-chip banks of 512 buckets, matched against the bucket's ways, and a hit reads its result from two mirrored 36-bit synchronous SRAMs. A host inserts, deletes and reads back entries over a 50 MHz SPI register port while traffic runs.

One SystemVerilog source builds two images.

| Image | `VARIANT` | Key | Slots | Required rate |
|---|---|---|---|---|
| L2 | 0 | MAC and VLAN, 60 bits | 32,768 | 120 M lookups/s |
| Flow | 1 | IPv4 5-tuple, 104 bits | 16,384 | 75 M lookups/s |

## Documents

- `doc/specification.rst`: the design, rates, clocks, crossings, link rules, ordering, resets, latency and resources.
- `doc/interface.rst`: everything seen at the pins and registers: link frames, SPI transfers, register map, table and result word formats.
- `doc/design_review.rst`: the review table, with the test or run that covers each finding.
- `runs/`: a record of each run that decided something.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `le_top.sv`, `shell/` (link, SRAM ports, register port, clocking), `core/` (hash, queues, picker, banks, result path, update engine), `common/` |
| `sim/` | behavioural models of the ECP5 primitives that the tools provide only as black boxes |
| `tb/` | the top-level testbench; `tb/unit/` holds unit testbenches |
| `model/` | the bit-exact Python model, scenario generator and log checker; `model/murphi/` the protocol models |
| `constraints/` | pin and clock constraints |
| `flow/` | synthesis, place-and-route and check scripts |
| `tests/cases/` | scenarios written by the project |

## Build and test

The tools are Yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, Python 3 with pytest, and rumur for the protocol models.

The test command, which `.ci/run` runs:

    make test

It runs the model's unit tests, lints both images, runs the short top-level testbench of each image against the model, synthesizes both images and packs them for the device.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their per-unit statistics in `build/synth/` |
| `make pnr SEED=n` | placed and routed images in `build/pnr/` |
| `make bit` | bitstreams in `build/bit/` |
| `make model` | the Murphi protocol models, checked with rumur |
| `make full` | every full-size result: models, place and route of both images on four seeds, full-length simulations |

Every stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Status

Work in progress. No figures are claimed yet.

## Known issues

- The full design is not yet integrated, placed or routed.
