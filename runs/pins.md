# Pin plan

The pin plan in `constraints/le_top.lpf` was chosen from the Trellis package database for LFE5U-85F CABGA554 and is checked against it by `flow/check_pins.py`. The bank arithmetic and the table are in `doc/pins.rst`.

The first plan put the SRAMs on the top and bottom, as the requirements ask. It cannot fit: the bottom banks bond only 14 and 13 pins, so top and bottom give 99 pins for two SRAMs of 58. SRAM B moved to the right banks at 3.3 V and the whole link to the left banks at 2.5 V, where 38 of the 40 pairs are used.

| Check | Result |
|---|---|
| `python3 flow/check_pins.py` | 165 ports on 203 pins (38 LVDS pairs), bank 0 23/32, bank 1 36/40, bank 2 27/32, bank 3 36/48, bank 4 5/14, bank 6 44/48, bank 7 32/32, bank 8 0/13 |
| `python3 flow/check_pins.py --self-test` | 26 planted faults, each caught by its own rule |
| `python3 flow/check_pins.py --doc doc/pins.rst` | table matches the constraints |
| a copy with `tx_data_pad[4]` moved to F4 | `LVDS output on pin F4 (PIO B), not the A pin of an A/B pair`, exit 1 |
| a missing constraints file | `cannot run`, exit 2 |
| a copy of the document with `clk_25m` on A3 | `the pin table ... differs`, exit 1 |

nextpnr accepted every pin of the plan with the link, SRAM ports and register port in place (see `runs/shell-place.md`). It ignores the `BANK ... VCCIO` lines, and it also ignores `LOCATE` and `IOBUF` lines that name no port, which is why the checker fails on both.

Not checked: the board itself, signal integrity, and the output drive and slew settings (`DRIVE=8`, `SLEWRATE=FAST`), which nextpnr's timing model does not see. The on-chip LVDS termination (`DIFFRESISTOR=100`) is written to the bitstream but has not been measured.
