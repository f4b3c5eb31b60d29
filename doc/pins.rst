Pins and banks
==============

The whole link sits on the left side of the device in banks 6 and 7 at 2.5 V. SRAM A and the reference clock take the top banks 0 and 1, and SRAM B and the register port take the right banks 2 and 3, all at 3.3 V. The board reset and the status outputs are in bank 4. Bank 8 is left to configuration. The constraints are in ``constraints/le_top.lpf``.

+------+--------+-------+--------+-------------------------------------------+--------+
| Bank | Side   | VCCIO | Bonded | Use                                       | Used   |
+======+========+=======+========+===========================================+========+
| 0    | top    | 3.3 V | 32     | SRAM A address, clock and control,        | 23     |
|      |        |       |        | reference clock                           |        |
+------+--------+-------+--------+-------------------------------------------+--------+
| 1    | top    | 3.3 V | 40     | SRAM A data                               | 36     |
+------+--------+-------+--------+-------------------------------------------+--------+
| 2    | right  | 3.3 V | 32     | SRAM B address, clock and control, SPI,   | 27     |
|      |        |       |        | interrupt                                 |        |
+------+--------+-------+--------+-------------------------------------------+--------+
| 3    | right  | 3.3 V | 48     | SRAM B data                               | 36     |
+------+--------+-------+--------+-------------------------------------------+--------+
| 4    | bottom | 3.3 V | 14     | board reset, status                       | 5      |
+------+--------+-------+--------+-------------------------------------------+--------+
| 6    | left   | 2.5 V | 48     | receive clock, 16 receive lanes,          | 44     |
|      |        |       |        | 5 transmit lanes                          |        |
+------+--------+-------+--------+-------------------------------------------+--------+
| 7    | left   | 2.5 V | 32     | 8 receive lanes, 7 transmit lanes,        | 32     |
|      |        |       |        | transmit clock                            |        |
+------+--------+-------+--------+-------------------------------------------+--------+
| 8    | bottom |       | 13     | configuration                             | 0      |
+------+--------+-------+--------+-------------------------------------------+--------+

Bank arithmetic
---------------

Each SRAM needs 58 pins at 3.3 V: 36 data, 18 address, clock, CE#, WE# and ADV/LD#. Two SRAMs therefore need 116 pins. In CABGA554 the top banks bond 72 pins and the bottom banks only 14 (bank 4) and 13 (bank 8, shared with configuration), so top and bottom together offer 99 pins, 17 short of two SRAMs. The package is the external figure, so SRAM B moves to the right side at 3.3 V and the link takes the left side alone.

The left banks bond 80 pins, which form 40 pairs. Only the A/B pair of each group of four pins has a true LVDS output, so 20 pairs can transmit and 20 (the C/D pairs) can only receive. The transmit link needs 13 A/B pairs (12 lanes and the forwarded clock) and the receive link 25 pairs (24 lanes and the forwarded clock), 38 of the 40. The receive lanes take all 20 C/D pairs but the one holding the receive clock, plus 5 A/B pairs, which leaves 2 A/B pairs of bank 6 free. A link split over both sides would leave at most one bank free on each side, and no single bank can hold an SRAM, because the largest bank bonds 48 pins.

Differential pins
-----------------

A differential port is one top-level port placed on the true pin of its pair (A or C), and its complement pin is taken with it. Transmit pairs must be A/B pairs. The receive inputs and the receive clock use the on-chip 100 ohm termination (``DIFFRESISTOR=100``), so the board needs no termination resistors. Lane numbers follow the pins from the top of bank 7 down through bank 6: receive lanes 0 to 7 on the C/D pairs of bank 7, 8 to 18 on the C/D pairs of bank 6 and 19 to 23 on A/B pairs of bank 6. The transmit clock is placed in the middle of the transmit lanes.

Clock pins
----------

+------------+------+-------------+-------------------------------------------------+
| Port       | Pin  | Function    | Reason                                          |
+============+======+=============+=================================================+
| clk_25m    | A2   | ULC_GPLL1T  | dedicated input of the upper-left PLL           |
+------------+------+-------------+-------------------------------------------------+
| rx_clk_pad | H2   | PCLKT6_0    | reaches both edge clock inputs of banks 6 and 7 |
+------------+------+-------------+-------------------------------------------------+
| spi_sclk   | K23  | PCLKT2_1    | primary clock input                             |
+------------+------+-------------+-------------------------------------------------+

The upper-left and lower-left PLLs both reach the left edge clocks directly, and nextpnr places the two PLLs fed from the reference pin at those two sites, so PLL T always drives the transmit edge clock without fabric routing.

Status outputs
--------------

+-----------+---------------------------------------------+
| Pin       | Asserted (high) when                        |
+===========+=============================================+
| status[0] | the core is out of reset                    |
+-----------+---------------------------------------------+
| status[1] | the receive link is locked                  |
+-----------+---------------------------------------------+
| status[2] | the transmit link is locked                 |
+-----------+---------------------------------------------+
| status[3] | both PLLs are locked                        |
+-----------+---------------------------------------------+

``status[1]`` and ``status[2]`` are low while their link half is in reset. The receive lock is held on the request clock, so while that clock is stopped ``status[1]`` keeps the value it had when the clock stopped, normally high. A board reset or a CONTROL receive reset clears it, two or three cycles later through the status synchronizer.

Checks
------

``flow/check_pins.py`` reads the LPF, the port list of ``rtl/le_top.sv`` and the package database of the installed Trellis tools, and fails on any of the following: a port without a pin or I/O standard, a constraint for a name that is not a port, a pin missing from CABGA554, a bank without a ``BANK ... VCCIO`` line or with a VCCIO that does not match an I/O standard in it, LVDS outside the left and right banks, an LVDS output off an A pin, a differential input off an A or C pin, a clock input off its PCLK or GPLL pin, a pin (or a complement pin) used twice, a port outside the bank of the plan, and any statement it cannot parse. nextpnr ignores the ``BANK`` lines. ``--self-test`` plants one fault of each kind in a copy of the constraints and fails unless each is caught, and ``--doc doc/pins.rst`` fails when the table below no longer matches the constraints.

Pin table
---------

.. pin table generated by flow/check_pins.py --rst, do not edit

+-----------------+------+------+--------------+
| Port            | Pin  | Bank | I/O standard |
+=================+======+======+==============+
| clk_25m         | A2   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| irq_n           | M23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| rst_n           | AA22 | 4    | LVCMOS33     |
+-----------------+------+------+--------------+
| rx_clk_pad      | H2   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[0]  | C4   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[1]  | B1   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[2]  | E3   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[3]  | E4   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[4]  | H5   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[5]  | H4   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[6]  | M6   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[7]  | N6   | 7    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[8]  | K3   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[9]  | K1   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[10] | N3   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[11] | P6   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[12] | R6   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[13] | U6   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[14] | W5   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[15] | R3   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[16] | T2   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[17] | U1   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[18] | W2   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[19] | R4   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[20] | V4   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[21] | W4   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[22] | T3   | 6    | LVDS         |
+-----------------+------+------+--------------+
| rx_data_pad[23] | P2   | 6    | LVDS         |
+-----------------+------+------+--------------+
| sa_addr[0]      | B4   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[1]      | A4   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[2]      | D5   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[3]      | C5   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[4]      | E6   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[5]      | D6   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[6]      | C6   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[7]      | B6   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[8]      | A5   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[9]      | A6   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[10]     | A8   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[11]     | A9   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[12]     | B8   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[13]     | C8   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[14]     | E10  | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[15]     | D10  | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[16]     | C10  | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_addr[17]     | B10  | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_adv_ld_n     | C9   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_ce_n         | D8   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_clk          | E8   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[0]        | E13  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[1]        | E14  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[2]        | D13  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[3]        | D14  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[4]        | C13  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[5]        | C14  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[6]        | B13  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[7]        | B14  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[8]        | A14  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[9]        | A15  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[10]       | D16  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[11]       | E16  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[12]       | B16  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[13]       | C16  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[14]       | A16  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[15]       | A17  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[16]       | B17  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[17]       | C17  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[18]       | D17  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[19]       | E17  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[20]       | C18  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[21]       | D18  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[22]       | E19  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[23]       | D19  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[24]       | C19  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[25]       | B19  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[26]       | A18  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[27]       | A19  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[28]       | A21  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[29]       | A22  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[30]       | B21  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[31]       | C21  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[32]       | D21  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[33]       | E21  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[34]       | C22  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_dq[35]       | D22  | 1    | LVCMOS33     |
+-----------------+------+------+--------------+
| sa_we_n         | D9   | 0    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[0]      | C23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[1]      | C24  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[2]      | D23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[3]      | D24  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[4]      | B26  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[5]      | B24  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[6]      | D25  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[7]      | E26  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[8]      | E24  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[9]      | D26  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[10]     | F25  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[11]     | F26  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[12]     | E23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[13]     | F24  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[14]     | J21  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[15]     | K21  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[16]     | H23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_addr[17]     | L22  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_adv_ld_n     | H21  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_ce_n         | F23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_clk          | F22  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[0]        | H24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[1]        | J24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[2]        | H25  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[3]        | H26  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[4]        | K25  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[5]        | J26  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[6]        | K24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[7]        | L24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[8]        | L25  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[9]        | M26  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[10]       | K26  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[11]       | L26  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[12]       | N26  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[13]       | N25  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[14]       | N24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[15]       | M24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[16]       | P23  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[17]       | P22  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[18]       | P21  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[19]       | N23  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[20]       | R23  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[21]       | T22  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[22]       | R21  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[23]       | T23  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[24]       | V23  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[25]       | U22  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[26]       | U21  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[27]       | U23  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[28]       | W23  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[29]       | V21  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[30]       | W22  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[31]       | W21  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[32]       | T24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[33]       | U24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[34]       | R24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_dq[35]       | P24  | 3    | LVCMOS33     |
+-----------------+------+------+--------------+
| sb_we_n         | H22  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| spi_cs_n        | L23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| spi_miso        | N22  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| spi_mosi        | N21  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| spi_sclk        | K23  | 2    | LVCMOS33     |
+-----------------+------+------+--------------+
| status[0]       | AA23 | 4    | LVCMOS33     |
+-----------------+------+------+--------------+
| status[1]       | AB24 | 4    | LVCMOS33     |
+-----------------+------+------+--------------+
| status[2]       | AA24 | 4    | LVCMOS33     |
+-----------------+------+------+--------------+
| status[3]       | AB25 | 4    | LVCMOS33     |
+-----------------+------+------+--------------+
| tx_clk_pad      | K5   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[0]  | C2   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[1]  | D4   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[2]  | D2   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[3]  | F2   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[4]  | F5   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[5]  | J6   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[6]  | K4   | 7    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[7]  | H3   | 6    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[8]  | K2   | 6    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[9]  | L2   | 6    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[10] | N1   | 6    | LVDS         |
+-----------------+------+------+--------------+
| tx_data_pad[11] | P4   | 6    | LVDS         |
+-----------------+------+------+--------------+

.. end of generated pin table
