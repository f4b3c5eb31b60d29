Specification
=============

Design
------

The lookup engine is an exact-match search coprocessor in an LFE5U-85F-7BG554C (83,640 LUT4s, 208 EBRs, 4 PLLs). A network processor sends lookup requests over a 24-lane LVDS link, and the engine answers each with a miss, a hit with a 28-bit result, or an error, over a 12-lane LVDS link. A host edits the table through an SPI register port while traffic runs.

One SystemVerilog source builds two images, chosen by the top-level parameter ``VARIANT``.

+-----------+----------+----------------+--------+--------+---------------------+
| Image     | VARIANT  | Key            | Slots  | Ways   | Required rate       |
+===========+==========+================+========+========+=====================+
| L2        | 0        | 60 bits        | 32,768 | 4      | 120 M lookups/s     |
+-----------+----------+----------------+--------+--------+---------------------+
| Flow      | 1        | 104 bits       | 16,384 | 2      | 75 M lookups/s      |
+-----------+----------+----------------+--------+--------+---------------------+

A request is received in a CRC-protected frame, checked, and passed into the core. One of two parse and hash lanes hashes its key to one of 16 banks and one of 512 buckets, and the request waits in that bank's queue. Each core cycle the dispatch picker grants up to two fetches to distinct banks, oldest head first. A fetch reads one 288-bit bucket and compares it with the request at the head of the queue and, where the next request in the queue has the same bucket, with that request as well. Every lookup result then goes to one of two SRAM request queues. A hit reads its result word from that SRAM, while a miss or error passes through the queue without an access. The response merge checks the result word, builds the reply and hands it to the transmit link.

The design is split into a shell and a core. The shell contains the link, both SRAM ports, the register port and the clocking, and it is the same in both images. The core contains everything that depends on the key width. All shell-to-core signals are in the core clock domain except the register port's counter word index, and every clock crossing ends in the shell.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Module
     - Function
   * - Clocking
     - ``le_clocks``
     - two PLLs, per-domain resets
   * - Link receive
     - ``le_link_rx``
     - lanes, alignment, framing, CRC, sequence, receive FIFO
   * - Link transmit
     - ``le_link_tx``
     - reply FIFO, framing, CRC, replay buffer, serializers
   * - SRAM port (2)
     - ``le_sram_port``
     - request and return FIFOs, controller, pins
   * - Register port
     - ``le_regs``
     - SPI target, registers, counters
   * - Request unpack and hash lanes (2)
     - ``le_lanes``
     - request slots from received frames, CRC-32C of the key, bank and bucket
   * - Bank queues and picker
     - ``le_dispatch``
     - 16 queues of 16 entries, grant of two fetches per cycle
   * - Bank storage and match (16)
     - ``le_bank``
     - 512 buckets of 288 bits, key compare
   * - Result routing
     - ``le_route``
     - results to the SRAM request queues, grant permission
   * - Response merge
     - ``le_merge``
     - SRAM returns to replies, result word check, counters
   * - Table update engine
     - ``le_update``
     - insert, delete, search, read-slot, clear

The formats seen at the pins and registers are given in the interface document. This document gives the rules behind them and the derivation of the main sizes.

Rates
-----

The link runs at 480 Mb/s per lane, so the receive side carries 24 x 480 = 11.52 Gb/s and the transmit side 5.76 Gb/s. A 960-bit data frame takes 10 receive words or 20 transmit words of 120 MHz.

+--------------------+-----------------------+-----------------------+-------------------+
| Frame              | Slots per frame       | Peak rate             | Margin            |
+====================+=======================+=======================+===================+
| L2 request         | 11 of 80 bits         | 11 x 12 M = 132 M/s   | 10 % over 120 M/s |
+--------------------+-----------------------+-----------------------+-------------------+
| Flow request       | 7 of 128 bits         | 7 x 12 M = 84 M/s     | 12 % over 75 M/s  |
+--------------------+-----------------------+-----------------------+-------------------+
| Reply              | 22 of 40 bits         | 22 x 6 M = 132 M/s    | 10 % over 120 M/s |
+--------------------+-----------------------+-----------------------+-------------------+

With frames back to back, a host clock 100 ppm slow lowers the L2 peak to 131.99 M/s, which still exceeds 120 M/s. An idle word between frames would have cost the whole margin, which is why idle frames are sent only when there is nothing to send.

The core runs at 75 MHz. The L2 rate needs 120 / 75 = 1.6 lookups per cycle.

+-----------------------+----------------------------+-------------------------+
| Stage                 | Capacity                   | Needed (L2 peak)        |
+=======================+============================+=========================+
| unpack                | 6 cycles per L2 and 4 per  | 12 M frames/s           |
|                       | flow request frame,        |                         |
|                       | whatever their fill, 12.5  |                         |
|                       | M and 18.75 M frames/s     |                         |
+-----------------------+----------------------------+-------------------------+
| parse and hash lanes  | 2 x 75 M = 150 M/s         | 132 M/s                 |
+-----------------------+----------------------------+-------------------------+
| picker                | 2 fetches per cycle, 150 M | 120 M/s                 |
|                       | fetches/s                  |                         |
+-----------------------+----------------------------+-------------------------+
| one bank              | 75 M fetches/s, 2 lookups  | see below               |
|                       | per fetch of one bucket    |                         |
+-----------------------+----------------------------+-------------------------+
| SRAM request queues   | 2 x 120 M items/s          | 120 M lookups plus two  |
|                       |                            | items per update        |
+-----------------------+----------------------------+-------------------------+
| SRAM returns to core  | 1 item per SRAM per cycle, | 132 M/s                 |
|                       | 150 M/s                    |                         |
+-----------------------+----------------------------+-------------------------+
| replies to transmit   | 2 per cycle, 150 M/s       | 132 M/s                 |
| FIFO                  |                            |                         |
+-----------------------+----------------------------+-------------------------+

Each lookup, hit or not, takes one SRAM queue item, so the two SRAMs carry the lookup rate at 50 % of their 240 M items/s. The plan counts on 70 % (168 M/s), which leaves room for updates.

The unpack stage emits one step of two slots per cycle whatever the slots hold, so a request frame costs the same with one request as with eleven, and the link's 12 M frames/s take 72 of the 75 M core cycles/s in the L2 image. Every update token stops the lanes for a cycle. Inserts, deletes and read-back stop them for under 1 % of the cycles, but a CLEAR stops them one cycle in 14, which exceeds that headroom, so lookups during a CLEAR are not bounded by 2 us (run ``clear-traffic``).

Per-bank limit
~~~~~~~~~~~~~~

A bank serves one fetch per core cycle. Two lookups of one bucket that are adjacent in the bank's queue share a fetch, so one hot key can take up to 150 M/s and a hot-key burst at the full L2 rate is served. Lookups of distinct buckets in one bank take one fetch each, so a bank serves at most 75 M/s over distinct buckets. Two hot keys in different buckets of one bank, sent alternately, therefore saturate the bank at 75 M/s, which is 62.5 % of the L2 rate and the whole flow rate.

At saturation the bank's queue fills, both hash lanes stall and the host sits at its outstanding limit, so the latency is set by that limit rather than by the pipeline. Two such keys offered at exactly 75 M/s gave a worst latency of 2,002 ns over 1,000,000 lookups, above the 2 us bound, while 73 M/s gave 924 ns (run ``sim-release-r1``). The specification's per-bank limit is therefore 72 M/s (60 % of the L2 rate, 96 % of the flow rate) for lookups of distinct buckets in one bank. Traffic above the limit is not lost, but its latency is not bounded by 2 us.

Outstanding limit
~~~~~~~~~~~~~~~~~

The host may have at most 144 requests outstanding. By Little's law a request's time from send to reply is the outstanding count divided by the throughput. At the full L2 rate, 144 outstanding requests cover an average round trip of 144 / 120 M/s = 1.2 us, which the latency budget below meets. At a saturated bank the throughput is 75 M/s, which gives 1.92 us, plus the frame and serialization time outside the host's count, and the measured 2,002 ns above. The limit of 192 in the first plan would have given 2.56 us there. A lower limit would trade full-rate headroom for the saturated case, which the per-bank limit already excludes.

Clocks
------

A 25 MHz oscillator on a GPLL input pin feeds two PLLs.

+-----------+-----------+-------------------------------------------+-----------------------------------+
| Clock     | Frequency | Source                                    | Logic                             |
+===========+===========+===========================================+===================================+
| rx_clk    | 120 MHz   | forwarded 240 MHz receive clock on edge   | lanes, alignment, framing, CRC    |
|           |           | clock 1, CLKDIV_L1 divide by 2            | check                             |
+-----------+-----------+-------------------------------------------+-----------------------------------+
| tx_clk    | 120 MHz   | PLL T CLKOP 240 MHz on edge clock 0,      | framing, CRC, replay, serializers |
|           |           | CLKDIV_L0 divide by 2                     |                                   |
+-----------+-----------+-------------------------------------------+-----------------------------------+
| sram_clk  | 120 MHz   | PLL S CLKOP (VCO 600 MHz / 5)             | both SRAM controllers             |
+-----------+-----------+-------------------------------------------+-----------------------------------+
| sram read | 120 MHz   | PLL S CLKOS, phase-shifted                | SRAM read capture registers       |
| capture   |           |                                           |                                   |
+-----------+-----------+-------------------------------------------+-----------------------------------+
| core_clk  | 75 MHz    | PLL S CLKOS2 (VCO / 8)                    | unpack, hash, queues, picker,     |
|           |           |                                           | banks, routing, merge, update     |
+-----------+-----------+-------------------------------------------+-----------------------------------+
| mgmt_clk  | 50 MHz    | PLL S CLKOS3 (VCO / 12)                   | register file, counters           |
+-----------+-----------+-------------------------------------------+-----------------------------------+
| spi_sclk  | to 50 MHz | host, on a PCLK pin                       | SPI shift register only           |
+-----------+-----------+-------------------------------------------+-----------------------------------+

Both PLLs run from the 25 MHz reference through a 5 MHz phase detector, inside the device's limits (phase detector 3.125 to 400 MHz, VCO 400 to 800 MHz).

+-----+---------------------+--------+-------------------------------------------------------------+
| PLL | Feedback            | VCO    | Outputs                                                     |
+=====+=====================+========+=============================================================+
| S   | 25 MHz / 5 x 24 x 5 | 600    | CLKOP / 5 sram_clk 120 MHz; CLKOS / 5 capture clock 120 MHz |
|     |                     | MHz    | at 4 5/8 VCO cycles (7.71 ns) after sram_clk; CLKOS2 / 8    |
|     |                     |        | core_clk 75 MHz; CLKOS3 / 12 mgmt_clk 50 MHz                |
+-----+---------------------+--------+-------------------------------------------------------------+
| T   | 25 MHz / 5 x 48 x 2 | 480    | CLKOP / 2, 240 MHz to the transmit edge clock               |
|     |                     | MHz    |                                                             |
+-----+---------------------+--------+-------------------------------------------------------------+

nextpnr places each edge clock buffer by the first free index for a net, and one ECLKSYNCB reaches the other bank only on the same index. The receive clock therefore passes through an ECLKBRIDGECS with its second input left open, which puts it on edge clock 1 of both banks with CLKDIV_L1, and the transmit clock takes edge clock 0 with CLKDIV_L0 (run ``shell-eclk``). Tying the bridge's unused input to a constant fails routing.

The link clocks follow from the lane rate: 480 Mb/s on a double-data-rate 240 MHz edge clock, geared 4 to 1 into a 120 MHz word clock. The SRAM clock matches the SRAM's 120 MHz access rate. The core clock is the lowest that carries the L2 rate at two fetches per cycle with the margins above. The left side of the device has two edge clocks per bank and only two clock dividers, CLKDIV_L0 and CLKDIV_L1, so the link uses exactly two divided clocks. All 24 receive lanes share one forwarded clock. It enters a PCLK pin in bank 6 and drives edge clock 1 there, and bank 7 takes edge clock 1 through the neighbour bridge. Lane skew is removed per lane by a DELAYF for bit centring and by a word alignment of its own.

Interface timing
----------------

SRAM interface
~~~~~~~~~~~~~~

Each SRAM port takes request pairs into a 32-pair distributed RAM FIFO and serves the items in order, one per sram_clk cycle. A pass item takes a cycle and makes no access. Every item returns exactly once, in order, through a 16-entry return FIFO. An item is issued only when the room that the FIFO showed two cycles before exceeds by two the items in flight a cycle before. The two are the item written into the FIFO and the item issued in the cycles that those counts do not show yet, so the FIFO can fill to its last entry, as it does in the port's unit testbench (run ``review-sram``). A read's data reaches sram_clk six cycles after issue. A write issued in the cycle after a read waits one cycle, because the read data is still on the bus when the write data would be driven. The wait does not look at the abort flag, so an aborted write may also wait.

During a reset of one SRAM port alone, the port lowers ``sram_open`` and shows no room within three core cycles of the reset (33 ns at most in the port's unit testbench, run ``review-sram``). The core places nothing new into the port from the cycle after, so its last push reaches the FIFO at most three cycles after ``sram_open`` falls. The port starts its abort five core cycles after ``sram_open`` falls, from a request that crosses to sram_clk. From then every queued item returns with its error flag set and makes no access, while an access already started at the pins finishes. The abort lasts until the reset is released and the request FIFO is empty, so no item behind an aborted one is ever served. The port then raises ``sram_open`` again. The core side requests the next abort only after it has seen the previous abort's end flag fall, so every close gets an abort of its own.

Address, control and write data leave from I/O registers, the SRAM clock is forwarded inverted through an ODDRX1F so that the SRAM samples half a cycle after the address leaves, and read data is captured in I/O registers on the capture clock. The budget below takes each figure from the speed grade 7 timing database (D) or assumes it until a part and a board are chosen (A).

+-------------------------------------------+---------------+-------------+---------+
| Quantity                                  | Result        | Required    | Margin  |
+===========================================+===============+=============+=========+
| address setup at the SRAM                 | 3.19 ns       | 1.5 ns (A)  | 1.69 ns |
+-------------------------------------------+---------------+-------------+---------+
| address hold at the SRAM                  | 3.68 ns       | 0.5 ns (A)  | 3.18 ns |
+-------------------------------------------+---------------+-------------+---------+
| write data setup                          | 3.81 ns       | 1.5 ns (A)  | 2.31 ns |
+-------------------------------------------+---------------+-------------+---------+
| write data hold                           | 3.06 ns       | 0.5 ns (A)  | 2.56 ns |
+-------------------------------------------+---------------+-------------+---------+
| read data at the input register, capture  | window 4.99   | setup 0.378 | 2.14 ns |
| at 7.71 ns after the third sram_clk edge  | to 10.49 ns   | ns, hold    | setup,  |
| past the address                          |               | 0.285 ns    | 2.29 ns |
|                                           |               | (D)         | hold    |
+-------------------------------------------+---------------+-------------+---------+
| read to write bus gap, with the idle      | 2.51 ns       | positive    | 2.51 ns |
| cycle                                     |               |             |         |
+-------------------------------------------+---------------+-------------+---------+
| write to read bus gap                     | 3.66 ns       | positive    | 3.66 ns |
+-------------------------------------------+---------------+-------------+---------+

The inputs are register clock-to-output 1.109 ns (D), ODDRX1F 0.861 to 0.865 ns (D), LVCMOS33 output buffer 1.903 to 2.433 ns (D), output enable 2.158 to 2.783 ns (D), input buffer 0.956 to 1.055 ns (D), skew between I/O registers 0.2 ns (A), board trace 0.8 ns each way (A), and an SRAM with setup 1.5 ns, hold 0.5 ns, clock-to-output 3.2 ns, output hold 1.0 ns and release 1.0 ns after its clock (A). The capture registers hand the data to sram_clk through a falling-edge stage, routed at 2.06 ns of 4.17 ns available and 2.04 ns of 4.79 ns (run ``shell-sram`` and the shell-alone route).

Register port
~~~~~~~~~~~~~

The SPI clock enters on a primary clock pin and drives the target's flops from a global buffer. MOSI and CS# reach their flops through the fabric, and MISO leaves through a LUT that gives the ready bit before the first rising edge and the shift register after it. None of the four pins has an I/O register, so their routes are long (5 to 8 ns). Each MISO bit is launched on the rising edge at which the host samples the bit before it, which gives the round trip from the host's clock to its sampling flop a whole SCLK period (20 ns). The usual mode 0 launch on the falling edge leaves half a period, and the same round trip misses it by 9.21 ns.

The budget takes the worse of the release routes, the L2 reference (seed 3) and flow seed 3 of run ``full-r6``, as printed by ``make io-budget SEED=3 IO_FLOW_SEED=3``. The figures of earlier routes are in runs ``io-budget``, ``full-r3``, ``full-r5`` and ``full-r6``.

+-------------------------------------------+---------------+-------------+----------+
| Quantity                                  | Result        | Required    | Margin   |
+===========================================+===============+=============+==========+
| MOSI setup at the shift flops             | 1.44 ns       | 0 (D)       | 1.44 ns  |
+-------------------------------------------+---------------+-------------+----------+
| MOSI hold at the shift flops              | 13.58 ns      | 0.268 ns    | 13.31 ns |
|                                           |               | (D)         |          |
+-------------------------------------------+---------------+-------------+----------+
| CS# falling to the first rising SCLK      | 0.80 ns       | 0.356 ns    | 0.44 ns  |
| edge, recovery of the bit counter         |               | (D)         |          |
+-------------------------------------------+---------------+-------------+----------+
| CS# rising after the last rising SCLK     | 13.21 ns      | 0 (D)       | 13.21 ns |
| edge                                      |               |             |          |
+-------------------------------------------+---------------+-------------+----------+
| MISO setup at the host                    | 2.56 ns       | 1.5 ns (A)  | 1.06 ns  |
+-------------------------------------------+---------------+-------------+----------+
| MISO hold at the host                     | 11.56 ns      | 0.5 ns (A)  | 11.06 ns |
+-------------------------------------------+---------------+-------------+----------+

The routed inputs are 0.25 ns from the SCLK pin to its global buffer, 5.63 to 7.51 ns from the MOSI pin to the data inputs of its flops, 5.26 to 8.15 ns from the CS# pin to their resets, and 6.85 to 9.60 ns from the SPI clock at a flop to the MISO pin's buffer (run ``full-r6``). The other inputs are the LVCMOS33 input buffer 0.956 to 1.055 ns and output buffer 1.903 to 2.433 ns, flop clock-to-output 0.379 to 0.460 ns, data setup 0 and hold 0.268 ns, reset recovery 0.356 ns (D), a global clock insertion of 0 to 1.5 ns (A), board traces of 0.8 ns each way with 0.2 ns between SCLK and MOSI or CS# (A), and a host whose SCLK leaves 0 to 1.0 ns after its own clock edge, whose MOSI and CS# leave within 1.0 ns of its falling SCLK edge, and which needs MISO 1.5 ns before and 0.5 ns after its sampling edge (A). The half periods before the first and after the last rising edge are the host's, as the interface document requires. MISO therefore changes 11.56 to 17.44 ns after the host's rising clock edge, and its setup holds for a global clock insertion of up to 2.56 ns.

nextpnr gives every load of a global clock a delay of zero, so the insertion delay of the SPI clock is not in the route. The Trellis database has no figure for it, and none was found in the vendor's searchable documents (run ``hold-figures``), so it is assumed.

The ready logic behind MISO also changes at the first rising edge, when ``handed`` clears. Where ``first_bit`` reaches the MISO LUT before the ready logic can, the change is masked. ``flow/io_budget.py`` checks this order in each route and otherwise takes the path through the ready logic as that route's MISO launch, and it takes the worse route for each row of the budget. On both release routes of run ``full-r6`` the change is masked, so the path from ``first_bit`` of up to 9.60 ns sets the latest MISO change. On the L2 reference of run ``full-r5`` it was not masked.

The routed figures of the SPI pins differ between the two release routes by up to 0.83 ns (run ``full-r6``), because every image is routed afresh, although the shell lock places their cells at the same sites. ``make io-budget`` therefore fails on every pair of release routes so far (runs ``io-budget``, ``pnr-r17``, ``full-r3``, ``full-r5``, ``full-r6``).

LVDS link
~~~~~~~~~

The link is source-synchronous and its pins are not timed by nextpnr. Each receive lane reaches its IDDRX2F through its own DELAYF, and the forwarded clock reaches every IDDRX2F through the bridge, the ECLKSYNCB and each bank's edge clock buffer. Each transmit lane and the forwarded transmit clock leave from an ODDRX2F on edge clock 0 of bank 6 or 7.

nextpnr's model gives the dedicated wires of these paths fixed figures and leaves out the rest. Every receive lane arrives at its IDDRX2F 0.15 ns after its pin and the clock 0.50 ns after its pin on every lane, so the routed skew is -0.35 ns between lane and clock and zero between lanes, on both routes. Every transmit lane and the transmit clock take 0.10 ns from the ECLKSYNCB and 0.10 ns from the ODDRX2F to the pin, so the routed skew at the pins is zero (run ``io-budget``). The release routes of run ``full-r3`` give the same figures on both images. The model has no delay for the input delay line, the ECLKBRIDGECS, the ECLKSYNCB, the edge clock buffers and the edge clock tree within and between banks, nor for the I/O cells and the package between the pads and the balls.

These are bounded in two ways. On the receive side, calibration places each lane's sampling point from an edge that it finds on that lane, and word alignment then removes whole bits and words, so a static skew of any size within the alignment range costs no margin. What calibration cannot see is the transition zone of each lane (jitter, intersymbol interference, crosstalk and drift since the last calibration), and the budget gives the widest zone that the sampling point tolerates. On the transmit side, the vendor's high-speed I/O technical note gives 0.16 ns of data change each side of the clock at the pins for an aligned GDDRX2 transmit interface at its highest rate, which the budget takes as the skew that the model leaves out (A). The note refers to the family data sheet for the current figure, and the data sheet was not found.

+-------------------------------------------+---------------+-------------+----------+
| Receive                                   | Result        | Required    | Margin   |
+===========================================+===============+=============+==========+
| input delay range, 127 steps of 25 ps (A) | 3,175 ps      | a bit and a | 1,067 ps |
|                                           |               | step, 2,108 |          |
|                                           |               | ps          |          |
+-------------------------------------------+---------------+-------------+----------+
| sampling point, 42 steps from the edge    | 1,050 ps      | half a bit, | 8 ps off |
| found                                     |               | 1,042 ps    | centre   |
+-------------------------------------------+---------------+-------------+----------+
| worse side of the sampling point, less    | 1,008 ps      | IDDRX2F     | 643 ps   |
| one step of resolution                    |               | setup 365   |          |
|                                           |               | ps (D)      |          |
+-------------------------------------------+---------------+-------------+----------+
| lane skew removed by word alignment       | 16.67 ns      | routed 0 ps | 16.67 ns |
+-------------------------------------------+---------------+-------------+----------+

+-------------------------------------------+---------------+-------------+----------+
| Transmit                                  | Result        | Required    | Margin   |
+===========================================+===============+=============+==========+
| data valid window at the pins             | 1,763 ps      |             |          |
+-------------------------------------------+---------------+-------------+----------+
| host setup, sampling half a bit after     | 782 ps        | 250 ps (A)  | 532 ps   |
| each clock edge                           |               |             |          |
+-------------------------------------------+---------------+-------------+----------+
| host hold at the same point               | 782 ps        | 250 ps (A)  | 532 ps   |
+-------------------------------------------+---------------+-------------+----------+

The delay line has 128 steps (the 7-bit DEL_VALUE of the database's I/O logic tiles, D), and its step of 25 ps is the figure that the calibration is built on. Neither the timing database nor a vendor document found gives the step or its spread (A). Calibration looks for the first step at which a lane's alignment changes, which is the near side of its transition zone, and moves 42 steps from it, forward or back. One side of the sampling point is then a bit less 42 steps and the other 42 steps less the zone, and the edge is found to within one step. The zone may therefore be 643 ps wide, because the IDDRX2F needs 365 ps of setup and 55 ps of hold (D). Each picosecond by which the step differs from 25 ps moves the sampling point by 42 ps and takes it from this margin. The word alignment lines up lanes whose training cycles lie within three consecutive cycles, which removes two word cycles of skew whatever each lane's bit slip.

On the transmit side the host's window is half a bit less the 0.16 ns and a board skew between each lane and the clock of 0.1 ns (A), and the host's setup and hold of 0.25 ns are assumed (A). The interface document gives what the host and the board must hold. The testbench drives 8 ns of lane skew and a host clock 100 ppm slow, and it checks the eye of the reply lanes in simulation only.

Clock crossings
---------------

Every clock crossing ends in the shell. The core runs on ``core_clk`` alone and sees every shell signal in that domain, except the counter word index, which only selects a word of the core's counter snapshot on its way back to the register port. Data crosses in four ways:

- an async FIFO (``le_async_fifo``) for every stream, with Gray-coded pointers and a reset handshake (a request and an answer flag) passed each way through ``le_sync``,
- a two-flop synchronizer (``le_sync``) for single-bit levels and toggles,
- a handshake, whose data is held in the source domain and sampled in the destination domain without a synchronizer, once the request has passed its own synchronizer,
- a reset synchronizer (``le_reset_sync``) per domain reset, asserted asynchronously and released after three clock edges, with copies of its last flop where its loads are spread over the die.

A reset of either side of an async FIFO empties it through a four-phase handshake in each direction. The side being reset raises its request flag and holds it until the other side answers. The answering side clears its pointer while it sees the request, and the requesting side clears its own pointer once it sees the answer, so each pointer is cleared only while the other side is blocked. Each side stays blocked until the other side's flags have fallen and three more cycles have passed, in which the cleared pointer passes its synchronizer. A request raised while the answer to the previous one is still seen waits for that answer to fall, so every answer belongs to the request it meets. The handshake needs both clocks, so a side whose partner's clock has stopped stays blocked, its queue empty or full, until that clock runs again, whatever the length of either reset. The handshake takes about 20 cycles of the slower clock. A side that restarts its clock without a reset of its own can still move its pointer at its first four edges, before it sees a handshake that started while its clock was stopped. A word read then is one written before the reset, and a word written then is dropped with the others. In the design only the receive queue's write side (``rx_clk``) restarts without a reset of its own, and the requests it drops are answered with status error by the retrain that the core reset forces, like every other request the reset drops.

A LUT RAM FIFO registers its valid flag from the next read pointer and the synchronized write pointer, so the reader's pop starts from a flop and the two reset inputs rather than from the pointer compare. The flag equals the compare in every cycle, and the simulation asserts this.

``sram_clk`` and ``capture_clk`` come from one PLL at a fixed phase. Paths between them are timed against that phase, as nextpnr treats the two clocks as unrelated.

Crossings
~~~~~~~~~

Instance names are below ``u_shell``. The bound names are defined in the next section.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 20 16

   * - From
     - To
     - Signal
     - Method
     - Bound
   * - ``rx_clk``
     - ``core_clk``
     - receive queue ``u_link_rx.u_fabric.u_rxq``: write pointer (8 bits), write reset handshake (2 bits)
     - async FIFO, block RAM, 128 entries
     - pointer skew, level arrival
   * - ``core_clk``
     - ``rx_clk``
     - receive queue: read pointer (8 bits), read reset handshake (2 bits)
     - async FIFO
     - pointer skew, level arrival
   * - ``rx_clk``
     - ``tx_clk``
     - note queue ``u_link_rx.u_fabric.u_notes``: write pointer (8 bits), write reset handshake (2 bits)
     - async FIFO, block RAM, 128 entries
     - pointer skew, level arrival
   * - ``tx_clk``
     - ``rx_clk``
     - note queue: read pointer (8 bits), read reset handshake (2 bits)
     - async FIFO
     - pointer skew, level arrival
   * - ``core_clk``
     - ``tx_clk``
     - reply queue ``u_link_tx.u_fabric.u_txq``: write pointer (10 bits), write reset handshake (2 bits)
     - async FIFO, block RAM, 512 entries
     - pointer skew, level arrival
   * - ``tx_clk``
     - ``core_clk``
     - reply queue: read pointer (10 bits), read reset handshake (2 bits)
     - async FIFO
     - pointer skew, level arrival
   * - ``core_clk``
     - ``sram_clk``
     - request queues ``u_sram_a.u_request`` and ``u_sram_b.u_request``: write pointers (6 bits), write reset handshakes (2 bits each), storage
     - async FIFO, LUT RAM, 32 entries
     - pointer skew, level arrival
   * - ``sram_clk``
     - ``core_clk``
     - request queues: read pointers (6 bits), read reset handshakes (2 bits each)
     - async FIFO
     - pointer skew, level arrival
   * - ``sram_clk``
     - ``core_clk``
     - return queues ``u_sram_a.u_return`` and ``u_sram_b.u_return``: write pointers (5 bits), write reset handshakes (2 bits each), storage
     - async FIFO, LUT RAM, 16 entries
     - pointer skew, level arrival
   * - ``core_clk``
     - ``sram_clk``
     - return queues: read pointers (5 bits), read reset handshakes (2 bits each)
     - async FIFO
     - pointer skew, level arrival
   * - ``rx_clk``
     - ``tx_clk``
     - ``rx_locked`` and ``partner_locked`` (``u_link_tx.u_fabric.u_rx_state``)
     - two-flop synchronizer, levels
     - level arrival
   * - ``core_clk``
     - ``rx_clk``
     - ``core_drained`` and ``core_rst`` (``u_link_rx.u_fabric.u_core_state``)
     - two-flop synchronizer, levels
     - level arrival
   * - ``tx_clk``
     - ``rx_clk``
     - ``tx_locked`` (``u_link_rx.u_fabric.u_tx_state``)
     - two-flop synchronizer, level
     - level arrival
   * - ``tx_clk``
     - ``rx_clk``
     - link epoch as a Gray count (``u_link_rx.u_fabric.u_epoch_sync``, 4 bits)
     - two-flop synchronizer, Gray count
     - pointer skew
   * - ``mgmt_clk``
     - ``rx_clk``, ``tx_clk``
     - counter snapshot request (``u_snap.u_request_sync`` in each link half)
     - toggle
     - level arrival
   * - ``rx_clk``, ``tx_clk``
     - ``mgmt_clk``
     - snapshot answer (``u_snap.u_answer_sync``), with one word of the counter copy ``counts`` at a time into ``u_snap.count_word``
     - toggle handshake
     - level arrival, handshake lag
   * - pin
     - ``mgmt_clk``
     - ``spi_cs_n`` (``u_regs.spi_sync``)
     - two-flop synchronizer, level
     - level arrival
   * - ``spi_sclk``
     - ``mgmt_clk``
     - ``word_toggle`` and ``word_long`` (``u_regs.spi_sync``), with the received word (40 bits) into the register file
     - toggle handshake
     - level arrival, handshake lag
   * - ``mgmt_clk``
     - ``spi_sclk``
     - ``ack_toggle`` (``u_regs.spi.ack_sync``), with the reply word (47 bits) into ``out_shift`` on the first rising edge of the next transfer
     - toggle handshake
     - level arrival, handshake lag
   * - ``mgmt_clk``
     - ``spi_sclk``
     - ``port_up`` clearing ``start_ok`` asynchronously
     - asynchronous clear
     - none
   * - ``mgmt_clk``
     - ``core_clk``
     - command request (``u_regs.command_agent.request_sync``), with ``command_hold`` (151 bits) into ``cmd``
     - four-phase handshake
     - level arrival, handshake lag
   * - ``core_clk``
     - ``mgmt_clk``
     - command acknowledge (``u_regs.command_requester.acknowledge_sync``), with the response (152 bits) into ``response``
     - four-phase handshake
     - level arrival, handshake lag
   * - ``mgmt_clk``, ``core_clk``
     - ``core_clk``, ``mgmt_clk``
     - core counter snapshot (``u_regs.snapshot_agent``, ``u_regs.core_requester``), with the refused flag and one word of the core's ``snapshot`` at a time into ``u_regs.copy_word``
     - four-phase handshake
     - level arrival, handshake lag
   * - ``mgmt_clk``, ``sram_clk``
     - ``sram_clk``, ``mgmt_clk``
     - SRAM counter snapshot (``u_regs.sram_agent``, ``u_regs.sram_requester``), with the refused flag and one word of ``u_regs.sram_counters.snapshot`` at a time into ``u_regs.copy_word``
     - four-phase handshake
     - level arrival, handshake lag
   * - ``mgmt_clk``
     - ``sram_clk``
     - ``mgmt_rst`` (``u_regs.sram_reset_sync``)
     - two-flop synchronizer, level
     - level arrival
   * - PLLs, ``rx_clk``, ``tx_clk``, ``core_clk``
     - ``mgmt_clk``
     - PLL locks, ``rx_locked``, ``tx_locked`` and ``core_rst`` inverted (``u_regs.status_sync``)
     - two-flop synchronizers, levels
     - level arrival
   * - PLLs, ``rx_clk``, ``tx_clk``
     - ``core_clk``
     - PLL locks, ``rx_locked``, ``tx_locked`` (``u_status_sync``)
     - two-flop synchronizers, levels
     - level arrival
   * - ``sram_clk``
     - ``core_clk``
     - port reset seen (``u_port_down``) and abort done (``u_port_done``) in each SRAM port
     - two-flop synchronizer, level
     - level arrival
   * - ``core_clk``
     - ``sram_clk``
     - abort request (``u_port_closed``, from the flop ``shut``) and ``core_rst`` (``u_core_down``, from the port's own core_clk register ``u_core_reset``) in each SRAM port
     - two-flop synchronizers, levels
     - level arrival
   * - pin, PLLs, ``mgmt_clk``
     - every domain
     - ``rst_n``, PLL locks and the reset requests of the CONTROL register (``u_clocks.held``) into the domain reset synchronizers, each of the fast domains through a request flop of its own (``u_clocks.*_request``) with no logic after it
     - reset synchronizer
     - none
   * - ``sram_clk``
     - ``capture_clk``
     - write data into the DQ I/O registers, the output enable from one inverted copy per nine DQ pins (``u_pins.g_dq_rst[*].u_release``) into the I/O registers of its group with no logic between, and ``sram_rst`` into one reset copy per nine DQ pins (``u_pins.g_dq_rst[*].u_copy``)
     - fixed phase
     - phase budget
   * - ``capture_clk``
     - ``sram_clk``
     - ``read_half`` into ``read_data`` (falling capture edge)
     - fixed phase
     - phase budget
   * - ``mgmt_clk``
     - pin
     - ``port_ready`` and ``ack_toggle`` forming the ready bit on ``spi_miso`` before the first ``spi_sclk`` edge
     - static while CS# is high
     - none

Input pins into the registers of their own interface (``spi_mosi`` and ``spi_cs_n`` into the SPI target, the DQ pins into the capture registers, the receive lanes into their gearboxes) are not crossings. They are covered by the interface timing budgets.

Bounds
~~~~~~

Every arrival is measured from the launching clock edge to the D, CE or LSR input of the destination flop, and includes the clock-to-output time and all logic on the way. Each destination flop is charged a setup time of 0.4 ns, which is above the largest fabric flop setup in nextpnr's speed 7 model (0.36 ns, on LSR). A margin of 1.0 ns is kept for what the routed report does not contain: the skew between the clock networks at the two ends of a crossing and between the flops of one synchronizer, since nextpnr reports no clock insertion delay for these paths.

Pointer skew
  The latest arrival of any bit of one Gray pointer at its first synchronizer flop, less the earliest arrival of any bit, must be below one source clock period minus setup and margin. Otherwise a late bit of one count can be sampled together with an early bit of the next count, giving a value that is neither.

Handshake lag
  The latest arrival of the handshake data at a destination flop, less the earliest arrival of the request at its first synchronizer flop, must be below one destination period minus setup and margin. The request's synchronizer gives at least one full destination cycle after the request is first captured before any destination flop acts on it, so data that arrives within that cycle is sampled stable. Data launched a cycle ahead of its request, as ``command_hold`` is, only gains.

Level arrival
  A level or toggle must reach its first synchronizer flop within one destination period minus setup and margin. A later arrival is still captured, but one cycle later than the design expects.

Phase budget
  ``capture_clk`` rises 4 5/8 VCO cycles (7.71 ns) after ``sram_clk`` and falls 3.54 ns into the next ``sram_clk`` cycle, which leaves 4.79 ns to the following ``sram_clk`` edge. An arrival must be below the budget minus setup and margin.

The limits that follow from the clocks are these.

+---------------------------------------------+----------+----------+
| Bound                                       | Budget   | Limit    |
+=============================================+==========+==========+
| pointer skew, source at 120 MHz             | 8.33 ns  | 6.93 ns  |
+---------------------------------------------+----------+----------+
| pointer skew, source at 75 MHz              | 13.33 ns | 11.93 ns |
+---------------------------------------------+----------+----------+
| handshake lag and level arrival, 120 MHz    | 8.33 ns  | 6.93 ns  |
+---------------------------------------------+----------+----------+
| handshake lag and level arrival, 75 MHz     | 13.33 ns | 11.93 ns |
+---------------------------------------------+----------+----------+
| handshake lag and level arrival, 50 MHz     | 20.00 ns | 18.60 ns |
+---------------------------------------------+----------+----------+
| phase, ``sram_clk`` to ``capture_clk``      | 7.71 ns  | 6.31 ns  |
+---------------------------------------------+----------+----------+
| phase, falling ``capture_clk`` to           | 4.79 ns  | 3.39 ns  |
| ``sram_clk``                                |          |          |
+---------------------------------------------+----------+----------+

Crossings without a routed bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr has no timing arc from a PLL lock output, from the write clock of a LUT RAM to its read data, or through a block RAM from its write port to its read port, so these paths never appear in its report.

- The PLL lock bits are static levels that change only at lock and loss of lock.
- A FIFO entry is read only after its write pointer has passed the two synchronizer flops, at least one full destination cycle after the pointer was first captured. A LUT RAM write completes within the write clock cycle that also moves the pointer, and a block RAM write within its write cycle.
- A reset synchronizer is asserted asynchronously and released through three flops, so no arrival bound applies. Its arrival is reported for reference only.
- ``start_ok`` is cleared by ``port_up`` while the register port is in reset. Its release matters only at the first ``spi_sclk`` edge of a transfer, the one edge at which the flop would change, and a transfer whose first edge meets the release may be taken or refused.
- The ready bit on ``spi_miso``, and the reply word, settle within six ``mgmt_clk`` cycles (120 ns) of CS# rising, inside the 200 ns for which CS# stays high between transfers.

Notes on single crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

The bits of ``status_sync`` and ``u_status_sync`` are independent levels and can be seen in different cycles. The core does not read the PLL lock bits of ``u_status_sync`` yet, so synthesis removes them.

``word_toggle``, ``word_long`` and ``spi_cs_n`` share one synchronizer. A word is taken only after CS# has been seen high in two consecutive ``mgmt_clk`` cycles, so the length flag, which can change up to one ``spi_sclk`` edge after the toggle, has settled by then.

Each SRAM port registers ``core_rst`` on core_clk beside itself (``u_core_reset``) before its ``u_core_down`` synchronizer, so the crossing starts beside the port and the route from the core's reset synchronizer is timed as a core_clk path. The controller follows a registered copy of the synchronizer's output (``u_down``), a cycle later. The return room flag is cleared by the synchronizer itself, so no item issues in the cycle before the copy rises.

The request flop of ``sram_rst`` (``u_clocks.sram_request``) is set by the board reset and clears at the next ``mgmt_clk`` edge, exactly as the first stage of the ``mgmt_rst`` synchronizer does, so synthesis keeps one flop for both.

A link counter snapshot gives up after 255 ``mgmt_clk`` cycles when the link half does not answer, because its clock has stopped, and the register port then keeps that half's words. The request stays outstanding, and the half's next request is toggled only after it has been answered, so a late answer cannot change a copy that is being read.

Counter snapshots
~~~~~~~~~~~~~~~~~

A SNAPSHOT write requests a snapshot from the core, from both link halves and from the SRAM access counters. Each source copies its counters into a snapshot register in its own domain and then answers. The snapshot register changes only on a request and is not cleared by a reset of its domain. Once a group has answered, the register port reads its words one per ``mgmt_clk`` cycle through a word select beside the source and writes them into a 32-word LUT RAM, from which the counter registers are read. Only a word index and a 32-bit word pass between each source and the register port.

+---------------+----------------------------------------------+-------+-------------------------------------+
| Source        | Snapshot register                            | Words | Selected word                       |
+===============+==============================================+=======+=====================================+
| core          | ``u_core.u_counters.snapshot``               | 16    | into ``u_shell.u_regs.copy_word``   |
+---------------+----------------------------------------------+-------+-------------------------------------+
| receive link  | ``u_shell.u_link_rx.u_fabric.u_snap.counts`` | 5     | registered in ``u_snap.count_word`` |
+---------------+----------------------------------------------+-------+-------------------------------------+
| transmit link | ``u_shell.u_link_tx.u_fabric.u_snap.counts`` | 3     | registered in ``u_snap.count_word`` |
+---------------+----------------------------------------------+-------+-------------------------------------+
| SRAM          | ``u_shell.u_regs.sram_counters.snapshot``    | 3     | into ``u_shell.u_regs.copy_word``   |
+---------------+----------------------------------------------+-------+-------------------------------------+

The register port copies 16 core words (``CORE_COUNTER_WORDS``) in both images, and the core's word select returns zero for the words past its 10 counters (``CORE_COUNTERS``), so that core counters can be added without a change to the shell.

The SRAM access counters register each port's read and write events on arrival and count them a cycle later, so a snapshot can miss an access made in the cycle before its request.

The link halves lie at the far side of the die from the register port, so each registers its selected word beside its counters and the word takes one ``mgmt_clk`` cycle to cross. The eight link words keep the register order of the interface document, receive counters 0 to 3, transmit counters 0 and 1, receive counter 4 and transmit counter 2, and ``le_shell`` maps each link index to its half.

A group is copied as soon as it has answered and no other group is being copied, core before link before SRAM when more than one is waiting. Each word is written whole in one cycle. A group's next request waits until its copy has finished, so no snapshot register changes while it is read. A core or SRAM snapshot refused because the domain was in reset is stored as zeros, and a link half that gave up keeps its words. A flag per group, cleared by the register port reset, makes the group's counters read as zero until its first copy. With every domain running, the last word is written within 39 ``mgmt_clk`` cycles of the SNAPSHOT write, and a read can be taken no earlier than 58 cycles after it, since CS# stays high for 200 ns and a transfer takes 960 ns.

The bound counts ``mgmt_clk`` edges from the one that ends the cycle in which the register port takes the SNAPSHOT word (edge 1). Each crossing is given one destination cycle to the first sampling edge, one more for a sample that misses the change and one for the second synchronizer stage. The core and SRAM requests are set at edge 2. The SRAM counters answer within five ``sram_clk`` cycles and the core within six ``core_clk`` cycles, so the SRAM group is due at edge 8 at the latest and the core group at edge 10. The link request is toggled at edge 4, each half answers within four cycles of its own clock, and the answer passes two more registers on its way back, so the link group is due at edge 11. The first group is picked by edge 9, and the others fall due before it finishes, so the copy runs without a gap. A group takes one cycle to be picked and one per word, 30 cycles for the 27 words, so the last word is written at edge 39.

Simulation reports a counter read taken during its group's copy and a snapshot register that changes while it is copied.

Routed check
~~~~~~~~~~~~

``flow/check_cdc.py`` checks every crossing of a routed design against its bound. It reads the netlist that nextpnr was given and the nextpnr report written with ``--report`` and ``--detailed-timing-report``::

    python3 flow/check_cdc.py build/synth/l2.json build/pnr/l2-s1.report.json

The report lists the arrival at each timing endpoint once per launching clock, but names the launching clock only once per net and only for its first row. The launching domains are therefore found in the netlist, by tracing every flop, block RAM, LUT RAM and gearbox input back through combinational cells to its startpoints. Every path whose startpoint lies in another domain is a crossing. Each crossing must match one row of ``flow/cdc_crossings.py``, which gives its method, its two domains and its two ends by cell name. The arrivals of a crossing are then read from the report, and where an endpoint also has paths from its own domain, the largest arrival of all is used, which can only be pessimistic.

The check fails on any of the following:

- a crossing in the netlist that no row describes, or a row that matches nothing,
- a synchronizer with a different number of flops than its row expects,
- more than one startpoint in front of a synchronizer, unless its row names the logic,
- a crossing with a bound whose endpoints are missing from the report,
- a bound exceeded,
- a report without the detailed section, an entry it cannot parse, a clock it does not know, a cell the netlist does not contain, or a clock constraint that differs from the nominal frequency,
- a ``le_sync``, ``le_async_fifo`` or ``le_reset_sync`` instance in the RTL that no row names.

It prints the worst figure of every crossing against its limit. ``python3 flow/check_cdc.py --self-test`` routes a small design with two FIFOs and a toggle handshake out of context (``tests/cases/cdc``), checks that it passes, and plants thirteen faults in its report, its inventory, its RTL and its design, each of which must be caught by its own message.

The check cannot tell a Gray pointer from a binary one, because both are flop outputs wired straight to a synchronizer. The pointer encoding is left to the FIFO's unit testbench.

Hold timing
-----------

nextpnr-ecp5 reports setup timing only, so ``flow/check_hold.py`` checks the hold time of every register-to-register path of a routed image. It reads the netlist that nextpnr was given, the SDF that the place-and-route rule writes with ``--sdf``, and the cell figures of the speed grade 7 timing database of Project Trellis (``cells.json`` in ``ECP5/timing/speed_7``). The database is read at run time from the folder named by ``TRELLIS_DB``, or else from ``share/trellis/database`` beside ``ecppack``, and nothing of it is kept in the repository::

    python3 flow/check_hold.py build/synth/l2.json build/pnr/l2-s1.sdf

Slack
~~~~~

Every input of a flop, LUT RAM, block RAM or I/O register that another register reaches, through any logic, is checked against each launching clock and edge. Its slack must not be negative::

    slack = launch clock arrival + clock-to-output + data path
            - capture clock arrival - hold + edge gap - margin

+-----------------------+------------------------------------------------+-------------------+
| Term                  | Source                                         | Value used        |
+=======================+================================================+===================+
| clock-to-output       | database                                       | smallest minimum  |
+-----------------------+------------------------------------------------+-------------------+
| data path             | SDF interconnect and LUT, carry and mux arcs   | minimum           |
+-----------------------+------------------------------------------------+-------------------+
| hold                  | database                                       | largest maximum   |
+-----------------------+------------------------------------------------+-------------------+
| launch clock arrival  | SDF, from the PLL output or clock pin          | minimum           |
+-----------------------+------------------------------------------------+-------------------+
| capture clock arrival | SDF, from the PLL output or clock pin          | maximum           |
+-----------------------+------------------------------------------------+-------------------+
| edge gap              | PLL settings and clock pin frequencies         | see below         |
+-----------------------+------------------------------------------------+-------------------+
| margin                | assumed (A)                                    | 0.3 ns            |
+-----------------------+------------------------------------------------+-------------------+

The largest hold figure is set against the smallest delays, which is pessimistic by up to 0.054 ns on a fabric flop. Each routed cell takes its figures from the database entries below.

+------------------------------+------------------------------------------+---------------------------------------------+
| Routed cell                  | Database entry                           | Pins                                        |
+==============================+==========================================+=============================================+
| ``TRELLIS_FF``               | ``SLOGICB``                              | DI (DI0, DI1), M (M0, M1), CE, LSR, and     |
|                              |                                          | CLK to Q (Q0, Q1)                           |
+------------------------------+------------------------------------------+---------------------------------------------+
| ``TRELLIS_COMB`` of a LUT    | ``SDPRAME``                              | WD (WD0, WD1), WAD0 to WAD3, WRE, and WCK   |
| RAM                          |                                          | to F (F0, F1)                               |
+------------------------------+------------------------------------------+---------------------------------------------+
| ``DP16KD``                   | ``DP16KD`` of the block's REGMODE_A and  | as named                                    |
|                              | REGMODE_B                                |                                             |
+------------------------------+------------------------------------------+---------------------------------------------+
| ``IOLOGIC``, ``SIOLOGIC``    | ``IOLOGIC`` of each mode the cell's      | as named                                    |
|                              | ports show: IDDRX2F, ODDRX2F, IDDRX1F,   |                                             |
|                              | ODDRX1F, OREG, TSREG, IREG               |                                             |
+------------------------------+------------------------------------------+---------------------------------------------+

The database has no figure for three arcs that the images use, and these take a neighbouring figure, which the check prints with its value and count. A substitute is taken only when every figure it is built from is in the database:

- a 36-bit block RAM writes its upper data (DIB) through port A, and each DIB input is held against CLKA for the larger of DIA on CLKA and DIB on CLKB (0.228 ns, the figure nextpnr writes in the SDF as well). The database's block RAM figures were measured with 18-bit ports, and no published figure for the 36-bit mode was found (run ``hold-figures``),
- the same block RAM reads its lower data (DOA) through port B, and CLKB to DOA takes the smaller of CLKA to DOA and CLKB to DOB,
- the reset of the IDDRX2F and ODDRX2F gearing takes the LSR hold of the single register modes (zero).

nextpnr times the input delay's controls (LOADN, MOVE, DIRECTION) and the delayed pad data (INDD) of an IOLOGIC cell against its clock. The delay line takes its controls as pulses of its own and INDD comes from the pin, so these are listed and not checked.

Clocks and edge gaps
~~~~~~~~~~~~~~~~~~~~

Each register's clock pin is traced back through the SDF, across clock buffers (DCCA), edge clock buffers, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF and any LUT, to a PLL output or a clock pin. The clock is named by the first net on the way that matches a domain of the crossing inventory. Its period and phase come from the PLL's parameters in the netlist, with the reference frequency from the pin constraints, or from the clock pin's FREQUENCY, and a CLKDIVF multiplies the period by its divide. The frequency found must agree with the inventory's within 0.5 %. The divided clock of an edge clock is taken to rise with it.

Two clocks are related when they come from one PLL or one pin. Between related clocks the edge gap is the smallest time from a capture edge to the launch edge at or after it, over the clocks' common period, with a falling-edge register's edge half a period after its rising one.

+------------------------------------+------------------------------------+----------+
| Launch                             | Capture                            | Edge gap |
+====================================+====================================+==========+
| any clock                          | the same clock and edge            | 0        |
+------------------------------------+------------------------------------+----------+
| sram_clk, core_clk, mgmt_clk       | each other (rising edges coincide  | 0        |
|                                    | every 40 ns)                       |          |
+------------------------------------+------------------------------------+----------+
| sram_clk                           | capture_clk (rising 3/8 VCO cycle  | 0.63 ns  |
|                                    | before sram_clk)                   |          |
+------------------------------------+------------------------------------+----------+
| capture_clk, rising                | capture_clk, falling               | 4.17 ns  |
+------------------------------------+------------------------------------+----------+
| capture_clk, falling               | sram_clk                           | 3.54 ns  |
+------------------------------------+------------------------------------+----------+
| rx_clk, tx_clk                     | their edge clocks                  | 0        |
+------------------------------------+------------------------------------+----------+

Paths between unrelated clocks are crossings. A pair of unrelated clocks is left out only when ``flow/cdc_crossings.py`` lists a crossing between them, and the routed crossing check bounds its paths one by one. Any other path between unrelated clocks is a fault. Paths from input pins belong to the interface budgets and are not checked here.

What the SDF contains
~~~~~~~~~~~~~~~~~~~~~

The SDF of nextpnr 0.11.1 gives every net arc as INTERCONNECT with its minimum and maximum routed delay, every LUT, carry and mux arc and clock-to-output as IOPATH, and the setup and hold checks of every register input. Its clock arrivals see less than the device has:

- nextpnr returns a route delay of zero for every net on the ECP5 global network, and for the edge clock nets, so all loads of one global clock arrive together at the DCC input. The route from the PLL output or pin to the DCC is given, at 50 ps per pip, which is the delay the chip database gives every pip whose class ``interconnect.json`` lacks. The skew of the global network itself and the static phase error between two outputs of one PLL are not in the SDF, and the margin stands for both. Neither figure was found in the device documentation or the Trellis database, so the margin is an assumption, and the check prints it as one (run ``hold-figures``).
- A clock routed through the fabric, as a clock that nextpnr leaves off the global network, has its real routed delay, and the check sees its skew.
- nextpnr writes its own placeholder figures for IOLOGIC cells (0.5 ns clock-to-output, no hold) and no arc from a LUT RAM's write clock to its read data. The check takes all of these from the database.
- The delays inside CLKDIVF and ECLKSYNCB are not in the SDF and count as zero.
- An LSR used as an asynchronous reset is checked with its hold figure (zero), not for removal, and the transfer from ECLK to SCLK inside the gearing is not checked.

Faults
~~~~~~

The check fails on any of the following:

- a negative slack,
- an SDF line it cannot parse, an SDF cut short, an SDF whose flops, block RAMs or PLLs are not in the netlist, or a missing SDF, netlist, constraint file, inventory or database,
- a routed cell type it has no model for, or a register arc with no database figure, each listed with its count,
- a path between unrelated clocks with no crossing in the inventory,
- a clock that traces to no domain, a domain fed from two sources, or a clock whose frequency differs from the inventory's,
- a combinational loop.

It prints the worst slack of every clock pair, its edge gap and the number of paths (a path being one register input with one launching clock and edge), the pairs left out as crossings, the substituted arcs with their figures, the figures it assumes, and the ten worst paths cell by cell. ``python3 flow/check_hold.py --self-test`` routes a small design on the engine's own ``le_clocks``, a 36-bit block RAM and an unrelated clock pin (``tests/cases/hold``) on the whole device, checks that it passes, and plants fourteen faults in its design, its placement, its SDF, a copy of the database and its inventory, each of which must be caught by its own message. The block RAM's write flops are placed by the rule below, and one planted fault pins a write flop beside the RAM.

On L2 seeds 1 and 2 and flow seed 1 (RTL of commit 9cc6db7), every pair of related clocks passes except where a register drives the DIB inputs of a 36-bit block RAM beside it. Those 33 to 41 paths per route, in the banks and once in the receive FIFO, miss by 0.073 ns. They rely on the substituted 0.228 ns hold and on the full margin, and their slack before the margin is 0.227 ns. Every other path has at least 0.392 ns before the margin (run ``hold``). A later flow route (seed 2) also failed on mgmt_clk by 0.006 ns, from a write address flop of the register store into its LUT RAM, whose WAD inputs hold for up to 0.320 ns (run ``hold-figures``).

The failing flops sit in the row next to an EBR row, from which a single span-1 wire reaches the DIB pin in 77 ps. From two rows away the shortest route seen was 376 ps, and from three rows 560 ps. ``flow/hold_floorplan.py`` therefore gives a pre-place hook a rule that holds every flop driving a DIB pin directly to rows three or more from every EBR row, with a RAM not yet placed held to the EBR row beside them, and a pre-route pass that moves any such flop the placer still left next to an EBR row. A flop fed through DI from the LUT beside it moves together with that LUT, to the nearest slice where both sites are free, when the LUT is a logic LUT with no other load, and any other such flop is listed. Before that rule the pass left such flops in place, and a receive queue entry flop behind its shell buffer LUT missed hold by 0.073 ns on a trial reference (run ``rx-margin``). On an eight-RAM study design the rule raised the worst DIB slack from -0.073 ns to 0.393 ns at no cell cost (run ``hold-figures``). The images use the pre-route pass alone (``HOLD_MOVE=1``, the default of ``make pnr``), and with it every route of run ``pnr-r13`` passed the hold check, the worst slack of every clock being 0.092 ns. The same pass moves every flop that writes a LUT RAM with no logic between out of the tiles of the RAMs it writes, because within one tile the route to the write address takes 0.17 ns, and such a path from the register store's write address missed hold by 0.006 ns on L2 seed 1 of run ``pnr-r15``. With both moves every route of run ``pnr-r16`` passes, mgmt_clk with 0.094 ns.

Link
----

Training and lock
~~~~~~~~~~~~~~~~~

While a direction is not locked, its sender repeats the training block of the interface document. Each receive lane's DELAYF is calibrated before the lanes may lock. Its delay starts at zero and rises one 25 ps step at a time, and the lane's alignment is judged four training blocks after each step. The first step at which the lane's bit slip or block position changes, or at which it stops holding a steady alignment, is taken as a data edge, and the delay is set 42 steps (half of a 2,083 ps bit) from it. Calibration runs again whenever lock is lost, and it adds 35 to 40 us before lock.

A lane's bit slip is the offset, within two consecutive nibbles, at which the nibble 1111 appears, and the cycle in which it appears is recorded against a block counter shared by all lanes. A lane is good after four consecutive blocks with the same slip and cycle and every other nibble as expected. Lock is declared when calibration is done, every lane is good, all recorded cycles lie within three consecutive cycles, and this has held for eight cycles. Each lane is then delayed by zero to two word cycles to match the latest lane. The search and the checks run a cycle behind the data, on registered copies of the lane's last two nibbles and of the block counter, because the gearbox registers lie along the edge by their pins. A lane therefore records the same slip and cycle as without the copies, and only its lock comes a cycle later.

Until the first frame header the receiver checks each word against the training block and takes the partner's lock from the fourth word of each block. A word that fits neither drops the lock. Once frames have started the lanes carry data and can no longer be checked one at a time, so the loss of a lane is found in the frames. A lane that slips its bit alignment or stops corrupts the CRC of every frame, which the burst rule below finds, and a word alignment lost on the lanes of the frame header makes frame starts disappear, so 20 consecutive words outside any frame drop the lock. Either counts as a receive retrain and sends the transmit side back to training at the end of its current frame. A sender leaves training once its receiver has locked and the other end reports lock.

A burst of CRC errors is 4 bad frames, data or idle, among 16 consecutive frames counted from the first bad one. A lane that has lost its alignment fails every frame, so the burst is found within 4 frames (333 ns). An isolated bad frame never reaches it, because the frames behind a bad request frame have a good CRC and are only out of sequence, and a scenario injects at most two bad frames per direction, drawn from all its frames. A random error rate that reached the threshold would corrupt one frame in four. The count starts afresh with the first frame after every lock, so bad frames that outlast the retrain of their burst are counted as a burst of their own. The host applies the same rule to reply frames.

The receive side also drops its lock while the core is in reset, and when the transmit side stops framing while the lanes are locked. Every retrain therefore takes both directions into training, whichever side or reset starts it: the transmit side sends S = 0 once the lock has dropped, and the host trains its own direction.

Receive buffering
~~~~~~~~~~~~~~~~~

The deskewed word is registered once more beside the framer. The receive CRC folds the data terms of a 96-bit word two cycles ahead, per quarter of the word and then combined, and the training patterns are checked the same way, which adds two cycles to the receive path. A frame's verdict comes two cycles after its last word. An accepted frame waits in a 16-word buffer and enters the receive FIFO as five pairs. The FIFO is a block RAM read through its output register, which adds one ``core_clk`` cycle to every request and keeps the RAM's 4.85 ns read delay off the unpack stage's inputs (run ``full-r2``). It holds 128 pairs, which is 25 frames (275 L2 or 175 flow requests when full), more than the 144 requests the host may have outstanding. Sparse frames carry fewer requests, so a frame can be refused for room (counter 0x33) while the host is within its outstanding limit, as 84 frames were with 62 requests outstanding at most in run ``clear-traffic``. A frame is accepted only when the FIFO shows room for two frames plus one entry and the note queue to the transmit side shows room for ten notes. The sequence and epoch compares are taken into one register ahead of the verdict, and the ``nak`` that a discarded frame sets is registered a cycle after its verdict, so that the verdict's inputs do not reach ``nak_pending`` in one cycle. No frame can be accepted in that cycle, because the verdicts of data frames lie a frame apart, which a simulation assertion checks.

The receive side sends the transmit side four kinds of note through one ordered queue of 128 entries: ACK (the ack, nak and gap of a good received header, when they change, as described under reply repair), TAGS (up to four tags), ACCEPT (the number of an accepted frame) and NAK (a request to set nak, with the last accepted number). For an accepted frame the order is its ACK, then its TAGS in slot order, then its ACCEPT. The transmit side sends the number of the last ACCEPT or NAK note as its ack field.

The note queue is emptied only at configuration, and the notes of an accepted frame are written whatever the lock or the receive reset do afterwards. The host counts a frame as accepted once its acknowledgement arrives, so its tags must reach the tag map even when a receive reset empties the receive FIFO with the frame's requests in it. A note that the transmit side has already taken waits through a transmit reset and is applied after it, because a lost acknowledgement would leave its tags in the map when the host reuses them. The transmit side takes a note only after the map has applied every note before it. The map takes no note while it answers an exchange, for at most 1.1 us (see tag map), and in that time the host can send 14 request frames at the line rate, each with up to five notes (its ACK, three TAGS and its ACCEPT). The queue must hold these 70 notes and the ten that the next frame's acceptance needs, so it has 128 entries, in a block RAM of four DP16KDs in the 18-bit mode. It is read through the RAM's output register, which adds two ``tx_clk`` cycles to its crossing and keeps the RAM's read delay off the acknowledgement's compare.

Reply framing
~~~~~~~~~~~~~

Each reply frame's kind is chosen a cycle ahead. It is an idle frame while the exchange after a retrain is awaited, else a repair while a repair run is due and its next frame is outstanding, else a resend while the send pointer is behind the newest frame, else a new frame while a reply is staged, fewer than 16 frames are unacknowledged and fewer than 15 frames have been numbered since the oldest one whose tags the map has not yet cleared, else an idle frame. The last condition is taken from registered pointers, with one frame to spare for a frame started in the same cycle. Slots are filled as the words leave, and a slot with no reply ready goes out empty, so no reply waits for a frame to fill. Frames are stored in the replay buffer without header and CRC, which are rebuilt with the current ack and nak on every resend and repair. A repair leaves the send pointer where it is. A repair due to start in the cycle in which an acknowledgement is applied, or in the cycle after, becomes an idle frame at the cost of two words. The run's live flag is registered from the window and shows the new base only from the second cycle, so no repair carries an acknowledged number. The replay timer restarts on every new acknowledgement and every rewind, and a ``nak`` does not restart it.

The reply queue and the replay buffer are block RAMs read through their own output registers, built of DP16KDs in the 18-bit mode: five for the queue's 84-bit entries and three for the buffer's 48-bit words. The 36-bit mode is not used, because nextpnr's timing model clocks one half of its read data from the write port's clock. The queue's output register holds the entry that the framer unpacks, so the queue adds no cycle. A word of the replay buffer is read with its gearbox-stage address and written a cycle later, and a resent word is selected into a register of its own before the CRC stage. That register adds one ``tx_clk`` cycle to every reply frame. The staged reply count is kept in thermometer code and the gearbox shift as one of five byte offsets, so neither passes an adder. An acknowledgement note is compared with the replay window a cycle before it is applied, and the next note is taken only after that, so an acknowledgement occupies the note input for three cycles. The replay timeout is registered a cycle ahead of the timer, and whether the send pointer has reached the newest frame is kept in a register of its own, which the exchange also sets.

Sequence and replay
~~~~~~~~~~~~~~~~~~~

Both directions carry data frames numbered modulo 256, with at most 16 unacknowledged. The device accepts a request frame only when its CRC is good and its number is the next expected one, and every other request frame is discarded whole. The host takes reply frames ahead of a gap, as described under reply repair. Each end reports the last number received in order in the ``ack`` field of every header it sends. Request frames are recovered by go-back-N: the host resends from its oldest unacknowledged frame on the device's ``nak``, once per acknowledgement and epoch. Reply frames are recovered by the repair below. Either end resends every unacknowledged frame from the oldest after 512 word cycles with frames outstanding and no new acknowledgement. The device keeps sent reply frames in a replay buffer of 16 frames, and the host keeps its request frames. The outstanding count is therefore exact without credit messages.

The device sets ``nak`` from the first discarded request frame after an accepted one, unless that frame is a duplicate, and keeps it set in every reply header, idle frames included, until it accepts a frame again. A reply frame lost with the ``nak`` in its header therefore costs the host one reply frame (167 ns) rather than its replay timeout, and the host's rule of one rewind per acknowledgement keeps the repeated bit from rewinding it more than once. The receive side writes one NAK note per discard event, and the transmit side sets the bit at that note and clears it at the next ACCEPT note and at a retrain. A duplicate is a frame with a good CRC whose number lies 1 to 16 behind the expected one. It repeats a frame that has been accepted, so it neither sets ``nak`` nor uses up the one that a later discard may set. Every other discarded frame counts, whether its CRC is bad, its number is ahead of the expected one, its epoch is another, or it is the expected frame and is refused for room or held by the drain rule. With at most 16 frames unacknowledged, a frame arrives between 16 behind and 15 ahead of the expected number, so a frame that follows a lost one is never taken for a duplicate.

A ``nak`` for a duplicate rewinds the host to its oldest unacknowledged frame while the acknowledgements of the frames accepted since are still on their way. The resent frames are then duplicates as well, the first of them after the next accepted frame sets ``nak`` again, and the loop holds for as long as the host has a backlog. After a core reset's retrain it lasted about 1.1 ms, with replies at 70 to 76 M/s against 120 M/s offered (run ``sim-long-retrains``). Under the rule above the same scenario drew 41 naks for its 40 bad request frames instead of 2,578, and replies stayed at 120 M/s after every retrain (run ``link-naks``).

A request frame for which the receive FIFO lacks room is discarded like a bad frame. The host then replays it, so the FIFO never drops an accepted request.

Reply repair
~~~~~~~~~~~~

A lost reply frame is resent alone rather than by a rewind. Replies carry their own tags and need no order, so the host takes the replies of every good reply frame of the current epoch whose number lies 1 to 15 ahead of the expected one, and it records which numbers it holds. Its ``ack`` field stays the cumulative acknowledgement, which moves over the numbers held once the gap before them is filled.

A gap is open while the host holds frames ahead of the expected one, or after a discarded reply frame until a newer frame or an idle frame whose number is the expected one shows what is missing. With nothing held, an idle frame numbered 1 to 15 ahead of the expected one also opens the gap at the expected frame. The idle frame carries the send pointer (``send_seq``), so every frame numbered below it has left before it, and this holds across a retrain, because until the exchange the send pointer waits at the base, which the host has reached, and the exchange numbers on from the host's own acknowledgement. Without the rule, when the two newest frames sent are lost, the repair of the first arrives in order and closes the gap, and the second waits for the replay timeout (5.9 us in the scenario ``l2-reply-crc-newest-two``). While a gap is open the host sets ``nak`` in every request header, with header bits 7:5 (``gap``) naming the run of missing frames from the one after its acknowledgement. The run ends at the first frame held, or is that one frame when none is held, and it is at most 8 frames, so ``gap`` is the run's length minus one. A run of missing frames beyond the first frame held is named once the frames before it are filled.

The receive side puts the header's ``ack``, ``nak`` and ``gap`` into one ACK note, the gap in the tag field, which an acknowledgement does not use. A newer header replaces a waiting ACK note whole, so a gap is never applied to an acknowledgement other than its own. A header that repeats the ``nak`` and ``gap`` of the last one queued is queued again only after 16 ``rx_clk`` cycles (``NAK_AGAIN``). Every request header of an open gap would otherwise add an ACK note, and in a first version the note queue filled, refused a request frame for room and rewound the host (run ``link-repair``).

The transmit framer keeps a run as its next frame (``repair_seq``) and the frames left (``repair_left``), with ``repair_due`` set while frames are left. On a ``nak`` it repairs the frames named. The hold flag (``repair_recent``) is high for the 64 cycles (``REPAIR_HOLD``, 533 ns) that follow the cycle in which a repair or its copy starts, so a ``nak`` applied 1 to 64 cycles after the start of the last one is under the hold. Under the hold, if ``repair_seq`` lies 0 to 15 frames past the first frame named, the run resumes there and skips every named frame below it, because those repairs are still on their way to the host, or the naming headers crossed them. An early frame of a long run is therefore skipped for as long as later frames of the run keep starting within the hold. Otherwise the run starts at the frame after the acknowledgement. The run's frames leave back to back, ahead of resends and new frames.

Every repair frame is sent a second time straight after it (``copy_due``, ``copy_seq``), so a lost repair costs one frame and not a round trip. If the run's next frame is due, that frame leaves first and takes the copy's place, because a run that goes on to a second frame means that two frames were lost, which spends the fault budget. The copy moves nothing in the run and leaves the send pointer where it is. Like a repair, it does not start in the cycle in which an acknowledgement is applied or in the cycle after, and it is dropped once an acknowledgement covers its frame, at a timeout, at the exchange and when framing stops. Whether a repair slot carries the run's next frame or the copy is decided with the frame's kind a cycle ahead (``copy_ahead``), so the slot's frame number is selected by a register. The acknowledgement's compare and apply cycles are unchanged.

An acknowledgement past the run's next frame moves the run up to the new base and shortens it, and ends it only once it covers the whole run. A host that keeps the contract sends such an acknowledgement only with ``nak`` clear once it holds every frame up to the end of the named run, so in the link model this branch only ever ends runs (run ``model-link-rework``). ``repair_seq`` always lies between the base and the next new frame number, which is what lets the 8-bit compares of 0 to 15 frames ahead and 1 to 16 behind decide the resume. A run also ends when its next frame is no longer outstanding, at a timeout, at the exchange and when framing stops. A ``nak`` before the exchange asks for nothing, and one that leaves nothing outstanding costs at most an idle frame. A ``nak`` that names a frame not yet sent asks for nothing either and leaves the host's gap open, so if that frame is then lost its repair waits for the ``nak`` to be queued again after ``NAK_AGAIN``. The run's distance from the acknowledgement (``ack_resume``) is registered in the acknowledgement's compare stage, in which no other acknowledgement can move the run, so the apply cycle reads only registers and two 4-bit sums. Out of context the transmit fabric reaches 155.6 to 156.3 MHz on seeds 1 to 3, against 156.7 to 160.3 MHz before the change (run ``link-repair``).

The hold must cover the time from a repair's start to the arrival at the transmit framer of the last ``nak`` sent before the host received that repair. The repair reaches the host 216 ns after its start. In 13 scenarios with one or two lost reply frames the last ``nak`` naming a repaired frame reached the framer 292 to 400 ns after the repair's start, and the first header sent after the host had taken the repair arrived after 458 ns (run ``link-repair``). A frame is therefore repaired again only when its naming headers are delayed by more than 133 ns beyond those runs. The hold restarts at the copy, so a host that lost the repair and waits for the copy names the frame under the hold as well. A repair lost together with its copy is sent again at the first ``nak`` after the hold. The hold's length rests on these runs and not on a derived bound, and the link model takes it as a step without a length.

The tag map is cleared by the cumulative acknowledgement, as before. A tag answered in a frame ahead of the gap therefore stays in the map until the gap is filled, and the host must not reuse it before then. If a retrain comes first, the exchange answers that tag once more with status error, and the host discards that second reply. The device numbers on from the exchange's acknowledgement, so the host forgets the numbers it held when the epoch changes. Request frames are still rewound, because the receive FIFO takes requests in order.

The rule costs a fourth frame kind and, in the transmit framer, four flags (``repair_due``, ``repair_live``, ``repair_recent`` and ``ack_near``, which marks the two cycles after an acknowledgement's compare), the run's 8-bit number and 4-bit count, a 7-bit hold counter and the 8-bit ``ack_resume``, and the copy three flags (``copy_due``, ``copy_live`` and ``copy_ahead``) and the 8-bit ``copy_seq``. The receive framer keeps the last ``nak`` and ``gap`` queued and a 4-bit counter. The host keeps a record of 15 frame numbers and of the tags answered ahead of a gap, and discards the second reply after a retrain.

The reply link carries 22 replies per 20 word cycles (132 M/s) against the 120 M/s offered, so a backlog drains with only 9 % headroom. A repair and its copy cost two frames (333 ns), during which 40 replies arrive at 120 M/s. The spare 12 M/s drains that backlog in about 3.3 us, and a reply queued behind it waits at most 333 ns more, plus an idle frame of 17 ns before each of the two if an acknowledgement is applied as it is due. Beside the 1,127 ns of a reply without a fault this stays within the bound. The flow image offers 75 M/s and drains the same two frames (25 replies) in about 0.4 us. Only the replies of the lost frame wait for the round trip. The table gives the worst latency seen in the scenarios at 120 M/s L2, with the fault budget of at most two bad frames per direction. The rows of the two newest frames and the lost repair are from run ``link-double-fault``, on the copy, the row of the request frame lost with its replies' frame from run ``link-double-fault-bound``, with -100 to 100 ppm and up to 16,000 ps of skew, and the others from runs ``link-repair`` and ``link-host-rules``, which run ``link-double-fault`` repeated for two adjacent frames and the device's lost ``nak``.

+-------------------------------+----------------------------------------------------------+----------+
| Case                          | Recovery                                                 | Worst    |
+===============================+==========================================================+==========+
| no fault                      |                                                          | 1,127 ns |
+-------------------------------+----------------------------------------------------------+----------+
| one lost reply frame          | the next request header names it, and the repair         | 1,543 ns |
|                               | arrives about 500 ns after the lost frame                |          |
+-------------------------------+----------------------------------------------------------+----------+
| two adjacent lost frames      | the first ``nak`` names one frame and the next names     | 1,710 ns |
|                               | both, and only the second is sent again                  |          |
+-------------------------------+----------------------------------------------------------+----------+
| the device's ``nak`` lost on  | the next reply header carries it                         | 1,810 ns |
| a lost reply frame            |                                                          |          |
+-------------------------------+----------------------------------------------------------+----------+
| the host's ``nak`` lost on a  | the next request header carries it                       | 1,710 ns |
| bad request frame             |                                                          |          |
+-------------------------------+----------------------------------------------------------+----------+
| the two newest frames sent    | an idle frame numbered past the repair's copy opens the  | 1,860 ns |
| lost                          | gap again                                                |          |
+-------------------------------+----------------------------------------------------------+----------+
| lost repair                   | its copy follows at once                                 | 1,710 ns |
+-------------------------------+----------------------------------------------------------+----------+
| one request frame and the     | a request rewind and a reply repair in series            | 2,407 ns |
| first reply frame with a      |                                                          |          |
| reply to its requests         |                                                          |          |
+-------------------------------+----------------------------------------------------------+----------+

These figures are the worst of single runs, not bounds. A bound adds to the latency that the same reply has without a fault the time that each recovery adds, with every wait at its full length, because the frames of the two directions keep no fixed phase. The pipelines below are counted from the RTL, except the receive path from a frame's last bit at the pins to its verdict, which is fixed and was traced in simulation at 80 ns, where the latency budget gives 50 ns and the verdict two cycles more. The interface document sets no turnaround for the host, so the host's is that of the testbench's host, which starts a request frame when the one it is sending ends and drives its first bit two words later. Lane skew is the 16.6 ns that the receiver removes. A clock offset of 100 ppm changes the sums by less than 0.1 ns, and the phase it moves between the directions is covered by the full waits. A word is 8.33 ns.

+------------------------------------------------------------------+----------+
| Step                                                             | Time     |
+==================================================================+==========+
| Request rewind, from the first bit of the lost request frame to the first   |
| bit of its resend                                                           |
+------------------------------------------------------------------+----------+
| the lost request frame (10 words)                                | 83 ns    |
+------------------------------------------------------------------+----------+
| lane skew                                                        | 17 ns    |
+------------------------------------------------------------------+----------+
| deserializing, alignment, deskew and the CRC verdict, from the   | 80 ns    |
| frame's last bit at the pins                                     |          |
+------------------------------------------------------------------+----------+
| from the verdict to ``nak_out``: the discard, the pending flag   | 133 ns   |
| and the NAK note (3 cycles), the note queue's crossing (7), the  |          |
| note taken and the flag set (2), and the notes of the request    |          |
| frame before (4)                                                 |          |
+------------------------------------------------------------------+----------+
| the reply frame in progress, whose header has left               | 167 ns   |
+------------------------------------------------------------------+----------+
| the reply frame that carries ``nak``, from its start to its last | 225 ns   |
| bit at the host (six stages to the output word, the gearing and  |          |
| 20 words), whose CRC the host must check                         |          |
+------------------------------------------------------------------+----------+
| the host's request frame in progress, a word of phase between    | 108 ns   |
| its receive and transmit clocks and two words to its pins        |          |
+------------------------------------------------------------------+----------+
| rewind in all                                                    | 813 ns   |
+------------------------------------------------------------------+----------+
| Reply repair, from the last bit of the lost reply frame to the last bit of  |
| its repair                                                                  |
+------------------------------------------------------------------+----------+
| the host's request frame in progress, the word of phase and two  | 108 ns   |
| words to its pins                                                |          |
+------------------------------------------------------------------+----------+
| the request frame that names the gap, lane skew, the receive     | 180 ns   |
| path and the verdict                                             |          |
+------------------------------------------------------------------+----------+
| from the verdict to the acknowledgement's apply cycle: the ACK   | 133 ns   |
| note (2 cycles), the crossing (7), the note taken (1), compare   |          |
| and apply (2), and the notes of the request frame before (4)     |          |
+------------------------------------------------------------------+----------+
| the reply frame in progress and an idle frame for a repair due   | 183 ns   |
| in the apply cycle or the cycle after                            |          |
+------------------------------------------------------------------+----------+
| the repair, from its start to its last bit at the host           | 225 ns   |
+------------------------------------------------------------------+----------+
| repair in all                                                    | 829 ns   |
+------------------------------------------------------------------+----------+

The notes of the request frame before hold the note input for up to 13 cycles (its acknowledgement's three, the clear of one reply frame and its other four notes) and arrive a frame ahead, so a note waits at most four cycles behind them. The latency without a fault is taken as the budget of the latency section, 1,301 ns. Uniform keys at the full rate stay within it (1,127 ns in the reset scenarios), but two hot keys at the per-bank limit beside uniform traffic reached 1,474 ns (run ``sim-full-r11``), and every bound then grows by the same amount.

+--------------------------------+----------------------------------------------+----------+
| Case                           | Latency without a fault and recovery         | Bound    |
+================================+==============================================+==========+
| one lost reply frame           | 1,301 ns and a repair                        | 2,130 ns |
+--------------------------------+----------------------------------------------+----------+
| lost repair                    | as one lost reply frame, then the copy and   | 2,314 ns |
|                                | an idle frame if an acknowledgement is       |          |
|                                | applied as the copy is due (184 ns)          |          |
+--------------------------------+----------------------------------------------+----------+
| one request frame and the      | 1,301 ns, a request rewind and then a reply  | 2,943 ns |
| first reply frame with a reply | repair                                       |          |
| to one of its requests         |                                              |          |
+--------------------------------+----------------------------------------------+----------+

None of the three is shown to meet 2 us. The first two stay under it in every run, at most 1,916 ns (runs ``review-repair-rework``, ``link-double-fault``, ``link-double-fault-bound``), and their scenarios are held to 2,000 ns. A lost repair costs only the copy, which follows it at once. Two adjacent lost frames are no worse than one when the second frame's ``nak`` arrives before the first frame's copy starts, and otherwise the second frame waits up to 183 ns more behind that copy.

The third case misses 2 us. Its replies exist only once the resent request frame has been accepted, so the rewind and the repair lie in series, and each needs a whole frame of each direction and its pipelines even with no wait. A copy of every reply frame that carries replies of resent requests would remove the repair's round trip but does not fit the reply link. The L2 rewind resends seven or eight request frames (77 to 88 requests), whose replies fill about four reply frames, and their copies would delay every reply behind them by up to 667 ns with 9 % spare capacity to drain them. The transmit framer also cannot tell those replies from others. The scenarios of this case are therefore held to its bound of 2,943 ns (``tests/cases/resets.bounds``). Over 256 runs of both images, with the bad request frame at six positions, -100 to 100 ppm and 0 to 16,000 ps of skew, it reached 2,049 to 2,407 ns, the most in L2 with 16,000 ps of skew. ``l2-request-first-reply-crc`` and ``flow-request-first-reply-crc`` repeat the worst run of each image (run ``link-double-fault-bound``).

Retrain and epochs
~~~~~~~~~~~~~~~~~~

A burst of CRC errors or the loss of lane lock starts a retrain, and a core reset, a receive reset and a transmit reset each start one too. As described under training and lock, every retrain takes both directions into training. A retrain advances the link epoch. The transmit side keeps a map of outstanding tags, set when a request frame is accepted and cleared when the reply frame carrying the tag's reply is acknowledged. The map and the link sequence numbers are cleared only at configuration, never by a reset. Accepted tags and acknowledgements cross from the receive side to the transmit side in one ordered FIFO, and the tags acknowledged by a frame are cleared before the tags accepted in the same frame are set, so an acknowledgement never clears a tag that the host has already reused. The host must acknowledge a reply no later than in the frame that reuses its tag. A request frame counts as accepted only once all its tags are in the map.

The receive side puts the header of every good frame of the current epoch into the ordered queue to the transmit side, even when it discards the frame's payload for its sequence number or for lack of room, and every entry carries its frame's epoch. The sequence numbers of both directions and the replay buffers are kept across every retrain and reset, like the tag map. If sequence numbers restarted at lock, the host would resend a frame that the device had already accepted, and the request would be taken twice.

A retrain of either direction stops data frames in both directions. When it ends, both ends advance the epoch, and the host resends from its oldest unacknowledged frame with the current acknowledgement, nak and epoch in every resent header. Until the exchange the transmit side sends idle frames only. The exchange is the first acknowledgement of the new epoch taken from the ordered queue. Notes of the old epoch still arrive for some cycles after framing stops, and one taken in the cycle in which the epoch steps counts for the old epoch, so it is never the exchange (R34). The transmit side applies the exchange, discards every unacknowledged reply frame, continues numbering after the acknowledged frame, and answers every tag still in the map with status error and a zero result. The host discards reply frames of another epoch, and the transmit framer drops replies of an older epoch, so a result never crosses a retrain. The receive side accepts frames of a new epoch only once no request of an older epoch remains in the core. This drain rule keeps at most two epochs in the core, so with four epoch bits the epoch never returns to a value that a request in the core or an entry of the ordered queue still carries.

The transmit side owns the epoch. It advances the epoch as framing stops, for a retrain or a transmit reset, drops the replies of the old epoch from then on and empties its staged replies, which were taken under the old one. Every header it sends carries the epoch, idle frames included, and the host copies the epoch of the last good reply frame into its own headers and resends from its oldest unacknowledged frame when that epoch changes. This is how both ends advance. The receive side sees the transmit side's epoch as a Gray count through a synchronizer. It discards any request frame of another epoch without queuing its header, and it keeps the epoch of the last frame it accepted. A frame of a new epoch is accepted only when the receive FIFO is empty and the core reports ``core_drained``, both seen for 8 consecutive cycles, and until then it is discarded. Both kinds of discard count as out of sequence. The core holds ``core_drained`` high while every request it has taken from the receive FIFO has had its reply pushed into the transmit FIFO and no pair waits at the FIFO's output. It counts a frame's requests when the frame's last pair is taken, because the unpack stage drops a frame that a receive FIFO reset has cut short. The FIFO's read pointer and ``core_drained`` cross on separate synchronizers, and a pop can show on the receive side through either first, which the 8 cycles cover.

A retrain lasts about as long as the receive calibration, because every loss of lock centres each lane's input delay again (see training and lock). The scan judges each delay step for 59 rx_clk cycles, of which 56 let four training blocks pass and 3 decide and take the step. A bit of 2,083 ps is 84 steps of 25 ps, so with a clean eye every lane meets a data edge within 85 steps of the start, and the scan ends at the step where the last lane meets one. Loading the delays again and stepping each lane to its centre take 319 more cycles, the last judgement included. A scan of k steps therefore takes 59 k + 319 cycles, at most 5,334 cycles (44.5 us) with a clean eye. A lane that shows no edge holds the scan to its last step, 127, which gives 7,812 cycles (65.1 us).

+------------------------------------------------+--------------------------------+
| Stage                                          | Time                           |
+================================================+================================+
| calibration of the receive lanes               | 59 k + 319 cycles, at most     |
|                                                | 44.5 us with a clean eye and   |
|                                                | 65.1 us without an edge        |
+------------------------------------------------+--------------------------------+
| lock after calibration                         | at most 64 cycles (0.5 us)     |
+------------------------------------------------+--------------------------------+
| exchange and the tag map's copy                | at most 1.1 us                 |
+------------------------------------------------+--------------------------------+
| error replies for 144 outstanding requests,    | 1.5 us, and 183 ns for every   |
| and for the tags answered ahead of a gap       | 22 tags more, with no new      |
|                                                | requests; 12.0 us and 1.8 us   |
|                                                | beside new requests at up to   |
|                                                | the link's peak                |
+------------------------------------------------+--------------------------------+

The host locks on the device's training while the device calibrates, so its own lock adds only the few training blocks in which the two ends report their lock. A request in flight across a retrain is answered with status error once these stages are over, and with the 2 us it may already have waited it waits at most about 50 us with a clean eye, or 60.1 us (2 + 44.5 + 0.5 + 1.1 + 12.0 us) while new requests arrive at any rate up to the link's peak. Such a request is not covered by the 2 us latency bound. The link unit testbench checks every calibration against 59 k + 319 cycles with k at most 85, and a lock within 64 cycles after it. In its runs calibration took 4,390 to 5,275 cycles (36.6 to 44.0 us), and in the top-level runs a request across one retrain waited 25.1 to 47.0 us and one across two retrains back to back 49.5 us (run ``link-naks``). In the reset scenarios in which the host sends its backlog at the link's peak for about 115 us after the return, such a request waited 27.3 to 45.7 us, and the scenarios fail a wait above 60.1 us (run ``retrain-backlog``). The top-level testbench fails a retrain only when it has not ended 400 us after its cause.

The rules of this section were decided with the link protocol model, whose counterexamples are listed in the protocol models document.

Tag map
~~~~~~~

The map holds one bit per tag and has four write ports shared by sets and clears. Since a tag is set only while it is clear and cleared only while it is set, both operations invert the tag's bit. Each port inverts bits in a map of its own, and a tag's bit is the exclusive OR of the four maps' bits, so no memory has more than one writer. Each port's map is 16 distributed RAMs of 16 words of 4 bits, tag {b, w, i} being bit i of word w of RAM b, and an inversion reads the word and writes it back in the same cycle. The tags of every reply slot of the frames in the replay window are kept beside it in four RAMs of 128 entries, one per slot position modulo four, so the two slots a word can fill always go to different RAMs. A TAGS note sets its up to four tags in one cycle. When an acknowledgement moves the base, the clear engine reads the 22 slots of each newly acknowledged frame, four per cycle, and clears the used ones, which takes six cycles per frame. The transmit side takes no note while a clear is pending, nor while an acknowledgement is compared and applied and for one cycle after, until the moved base shows in the map's registered ready flag, which keeps sets and clears in the order of the queue.

The rates decide the storage. At the L2 peak the receive side accepts 11 tags every 10 word cycles and the transmit side sends 22 replies every 20, so the map takes 1.1 sets and 1.1 clears per ``tx_clk`` cycle (132 M/s each). A block RAM writes at most once per port and cycle, 240 M/s for both ports against the 264 M/s needed, and a LUT RAM writes once per cycle. With four ports, 20 cycles at the L2 peak hold two request frames and one acknowledged reply frame, which take nine notes and the nine cycles for which notes wait behind the acknowledgement while its frame is cleared, 18 of the 20 cycles.

At the exchange the map waits for the clears of the exchange's acknowledgement, then reads word w of all 64 RAMs at once, which holds 64 tags, and queues it as two rows of 32 in two cycles, so the owed tags' encoder works on 32 bits. Row 2w holds word w of RAMs 0 to 7 and row 2w + 1 word w of RAMs 8 to 15, and within a row the tags leave in increasing order. It copies the 32 rows into a queue of owed rows one per cycle, and only then takes the next note, so a tag set after the exchange is never answered with an error. The copy takes 32 cycles (267 ns) after the clears, which take six cycles per newly acknowledged frame and at most 96 cycles for a full window, so the map takes notes again at most 1.1 us after the exchange. Owed tags leave one per cycle, row by row, with one more cycle per row. An owed tag enters the transmit framer's intake register in a cycle in which the transmit FIFO offers no entry, or ahead of the FIFO's entry once the intake has taken at least nine of the FIFO's replies since the last error. The replies of requests sent after the exchange, which the latency bound covers, therefore wait behind at most one new error for every nine of theirs, beside the errors already in the intake register and the staging ring, and the errors take at least one reply slot in eleven however full the host keeps the FIFO. With the FIFO empty the owed output rather than the frame rate sets the pace, so the 144 requests the host may have outstanding leave in at most 144 + 32 cycles (1.5 us), although they fill only 7 reply frames. With 144 tags spread over all 32 rows, the last error reply entered a frame 173 cycles after the first (run ``review-tx``). When the FIFO never empties, as while the host sends its backlog at the link's peak of 132 M/s, an error follows every ten replies taken in pairs, so 144 errors take at most 1,584 reply slots, which the link sends in 12.0 us, and the FIFO's replies keep 120 M/s, the L2 rate. Entries of one reply give the errors one slot in ten. In the framer's unit testbench, with the queue kept full in entries of two replies, the last of 144 errors entered a frame 1,441 cycles (12.0 us) after the exchange, with ten live replies between errors (run ``framer-peak``). At 120 M/s the errors also take the 12 M/s that the core's replies leave free. A host at its outstanding limit sends fewer new requests while errors are owed, so the errors leave sooner in traffic. The tags answered in frames that the host holds ahead of a gap are still in the map and are owed as well, 22 per held frame, which with the two lost frames of the fault budget is about 0.5 us more. An owed tag stays in the map until the frame carrying its error reply is acknowledged, so a retrain while the errors are being sent owes it again.

Core
----

Unpack and hash
~~~~~~~~~~~~~~~

The unpack stage reads the receive FIFO two words per cycle, five pairs per frame, and hands up to two non-empty request slots per cycle to the two hash lanes, lane 0 holding the older request. The pop leaves a register, so every pair first lands in a two-entry buffer, whose second entry takes the pair popped while pair 4 of the previous frame waits for the emit register. The buffer adds one cycle to every request's way through the unpack stage. A slot with a reserved opcode becomes an entry of kind "bad", which is answered with status error by its bank. Each lane computes the CRC-32C of its key and places the request in its bank's queue. The update engine has its own copy of the hash.

Bank queues
~~~~~~~~~~~

Each of the 16 queues holds 16 entries in distributed RAM and accepts two writes per cycle. An entry holds the key, the tag, the bucket, the epoch, its kind (lookup, bad, read token, write token), an arrival stamp, and a same-bucket flag. The flag is set at enqueue when the entry and the entry before it in the same queue are both lookups of one bucket. Update tokens never set or accept the flag, so they are always fetched alone. The lanes stall while any queue might not take two more entries, which stalls the receive FIFO and, through the outstanding limit, the host.

Each queue is split in two. The head store keeps the arrival stamps and same-bucket flags in distributed RAM, and in registers the read pointer, the occupancy and the stamps of the head and of the head that a pop would leave. It holds no key bits. The 16 head stores sit with the picker in the grant block in the middle of the die. The entry store holds the keys, tags, buckets and the rest of each entry beside its bank, whose fetch registers it feeds.

A request that a lane hands over in cycle c waits in the input stage in c + 1, is written into its head store in c + 2, and can be granted from c + 3. The stage reaches the entry stores through one register per quarter of the die (banks 0, 1, 4, 5 top left, 2, 3, 6, 7 top right, 8, 9, 12, 13 bottom left and 10, 11, 14, 15 bottom right) and a second register beside each store, so an entry is written into its entry store in c + 3, a cycle after its head store, and the stage drives four registers instead of 16 stores spread over the die. The input stage keeps each queue's tail and compares the first arriving entry with it, so each head store takes only the write bits and the same-bucket flags from the stage and registers them beside itself. Every head store counts write cycles in its own copy of the stamp. The input stage counts each queue's load from the entries it accepts and the pop commands it sees, so no queue state is gathered across the die for the stall decision. It registers the pop commands again before it counts them, because the head stores lie across the grant block from it, and its room test takes off only the pops of two cycles before. A queue popped in the current cycle is therefore judged up to two entries fuller than it is, which costs up to two of its 16 places while it is being served, and the route from a head store to the stall decision ends in a register (run ``pnr-r10``). The hash lanes and the token register send each entry's bank decoded as well as binary, one bit per bank, so each queue's arrivals and room are tested from register bits of that queue alone, without a bank compare after the long wire from the lanes.

Dispatch picker
~~~~~~~~~~~~~~~

The window is the head of every queue together with its flagged successor. Each cycle the picker grants up to two fetches to distinct banks, oldest head first, and only when the result path has room for everything the pipeline could still deliver. Ages are a registered 16 x 16 matrix over the heads, updated when a head changes, so no stamp or bucket comparator sits inside the grant loop. A bank can be granted in consecutive cycles.

The picker, the age matrix and the 16 head stores form the grant block, which contains the whole grant loop. The placer keeps it together in the middle of the die without a region (run ``pnr-r13``). A grant in cycle G pops the head store at the end of G and leaves the block as a registered pop command in G + 1. Each entry store keeps its own read pointer and address, reads both of its RAM parts in G + 1 and registers them, so the fetch is in G + 2. An entry store therefore follows its head store by exactly one cycle in both writes and pops, and holds the same entries in the same order. An entry that reaches an empty queue is written into its entry store at the end of c + 3 and read by the pop command in c + 4 at the earliest, which leaves a margin of one cycle. Simulation checks both rules in every cycle and on every read.

The arrival stamp counts write cycles in 12 bits, and two stamps are compared modulo 4,096, with equal stamps ordered by bank number. Each queued entry has at most 255 older entries ahead of it, and while allow is high the oldest head is granted in every cycle, so an entry is granted within 256 such cycles, in which at most 1,024 entries leave. Every write cycle writes at least one entry, into the 256 places or the 1,024 that empty, so an entry sees at most 1,280 write cycles while it is queued, fewer than the 2,048 that the comparison orders. The dispatch's unit testbench queues entries up to 196 write cycles apart, which an 8-bit stamp fails (run ``review-queues``).

While the input ``single`` is high, the picker grants only the oldest head, so the cycle's grants carry at most two items. It is used while one SRAM is in reset. Its driver registers it, as it does allow. Both enter a grant enable per queue, computed beside the last level of the grant tree, which every user of a grant takes on a spare LUT input, so neither lengthens the loop.

Bank storage and match
~~~~~~~~~~~~~~~~~~~~~~

Each bank is eight 512 x 36 EBRs, so 512 buckets of 288 bits. The ways are interleaved over the EBRs: EBR e holds bits 9e to 9e + 8 of each of the four L2 ways, or bits 18e to 18e + 17 of each of the two flow ways, so every EBR holds the same slice of every way. A fetch reads the bucket into the EBRs' own output registers, and the bank compares it against one or two keys over two pipelined cycles, which is 2 x 4 compares of 60 bits in the L2 image and 2 x 2 of 104 bits in the flow image. Each slice is compared beside its EBR, and only the slices' results are combined across the bank. A write token writes its way (or, for clear, the whole bucket) in its fetch cycle, using the byte write enables of that way in all eight EBRs, and takes the bank's fetch slot, so no read of that bank happens in the same cycle.

Result path
~~~~~~~~~~~

Every lookup result becomes one SRAM request item. A hit reads the slot's result word, and a miss or error passes through with its reply. Items go to the SRAM with more room. A write token's result word travels the same pipeline and enters both SRAM request queues in one cycle, at the stage where hits enter. The response merge takes one return per SRAM per cycle, checks the result word's code, and writes up to two replies per cycle into the transmit FIFO.

A mirrored write is pending from its write token's fetch until both SRAMs acknowledge it, and the pending record is held outside the core reset. The update engine starts a command only when no mirrored write is pending, so at most one write is pending at a time. After a core reset the engine replays the write to both SRAMs, and no lookup is granted until both have acknowledged it. The rules of this section were decided with the bank pipeline model.

The route keeps three things per SRAM.

+----------------+-----------------------------------------------------------------------------+
| State          | Meaning                                                                     |
+================+=============================================================================+
| ``open_seen``  | ``sram_open`` registered; nothing is placed into a closed SRAM              |
+----------------+-----------------------------------------------------------------------------+
| ``owes``       | the SRAM misses the pending write and takes no lookup and no probe          |
+----------------+-----------------------------------------------------------------------------+
| ``generation`` | four bits, advanced at every close and carried in the tag of every write    |
+----------------+-----------------------------------------------------------------------------+

An SRAM is usable while it is open and owes nothing. The rules are these:

- In the cycle the route sees ``sram_open`` fall, the SRAM owes the write if one is pending and that SRAM has not acknowledged it, and its generation advances. The decision never waits for the aborted write's return.
- A write goes to every SRAM that was booked at its grant and is still open. An SRAM that does not take it owes it.
- An SRAM that owes the write and is open again gets it replayed alone, as item 0 of a pair entry with a booking of its own, once the write token's bank write has passed the route. Placing the write clears the debt.
- A write's return is an acknowledgement only without the error flag and with the SRAM's current generation. The return of a write placed before a close therefore never counts, whether it was aborted or served, and the replay decides.

Each cycle that may grant books one pair entry in the request FIFO of every usable SRAM, and that cycle's items go only to an SRAM that was booked at their grant and is still open. While one SRAM is not usable, the route raises ``single``, registered beside ``allow``, and the picker grants at most one fetch in that cycle, so its items fit the one pair entry of the usable SRAM. The permission then follows that SRAM's room alone. ``single`` stays high for GATHER_LAG + 1 cycles after both SRAMs are usable again, because a write token granted before the reopen reaches the route unbooked and leaves the reopened SRAM owing its write, and lookups granted two to a cycle in that time would find only one SRAM.

Items granted before ``single`` reaches the picker can outnumber the places that are left. The route sees ``sram_open`` fall a cycle after the port lowers it and raises ``single`` a cycle later, so grants of GATHER_LAG + 1 cycles (9 at GATHER_LAG = 8) meet the closed SRAM at the route. Each such cycle brings up to four lookups to two places, or to none when both SRAMs close together. The route answers every lookup that finds no place with status error. It keeps one queue of 16 entries per position of the cycle's four, since the replies may leave in any order, and each position receives at most one lookup in each of those cycles. Grants also stop while any queue holds four or more, so that a picker which ignores ``single`` cannot overflow one: after a queue reaches four, at most GATHER_LAG + 3 more lookups arrive, which is 15 of its 16 entries, because the stop passes the grant permission's register as well as the queue's count. The next answer waits in a register of the route, filled from the lowest-numbered queue that holds one, so the merge's take does not wait for the queue reads. The response merge takes an answered lookup into a return place that its buffer leaves empty, so these replies use the same transmit credit as the others.

One SRAM in reset
~~~~~~~~~~~~~~~~~

An SRAM serves one item per sram_clk cycle, which is 120 M items/s, but the response merge takes one return per SRAM per core cycle, so one SRAM alone returns at most 75 M items/s. Every lookup takes one item. While one SRAM is in reset the picker grants one fetch per core cycle, which is 75 M fetches/s. Lookups are therefore carried at 75 M/s, less one item for each write, whether they fetch distinct buckets or pairs of one bucket. One hot key offered at 120 M/s with SRAM B held in reset for 4 us gave 75 replies in every microsecond of the reset (run ``review-sram``). The core unit testbench carried 74.0 M/s (L2) and 73.4 M/s (flow) of present keys with SRAM B held in reset (run ``sram-reset``).

+-------------------------------------------+---------------------------+-------------------------+
| Quantity                                  | L2                        | Flow                    |
+===========================================+===========================+=========================+
| rate carried                              | 75 M/s of 120 M/s offered | 75 M/s of 75 M/s        |
+-------------------------------------------+---------------------------+-------------------------+
| backlog after a CONTROL write's reset     | about 22 requests         | none                    |
+-------------------------------------------+---------------------------+-------------------------+
| latency while the reset lasts             | up to 2.0 us              | up to 2.0 us            |
+-------------------------------------------+---------------------------+-------------------------+

A CONTROL write holds the SRAM's reset for 16 mgmt_clk cycles (320 ns). The picker grants one fetch per cycle from a few cycles after the reset starts until GATHER_LAG + 1 cycles after the port opens again, which with the synchronizers on the way is about 0.5 us. At the full L2 rate the backlog grows by 45 M requests/s, which is about 22 requests over that time. Such a reset of SRAM A at 120 M/s left 22 lookups behind, which the host made up within 2 us (run ``control-reset``). A longer reset, such as the 2 us holds of the reset scenarios, brings the host to its outstanding limit, where the latency is 144 / 75 M/s = 1.92 us plus the frame and serialization time outside the host's count, as at a saturated bank (2,002 ns in run ``sim-release-r1``). The flow image runs at exactly the one-fetch rate, so any burst above it backs up in the same way. A permission that needed room in both SRAMs would make no grant for the whole reset, at least 24 core cycles for 320 ns.

Bank pipeline timing
~~~~~~~~~~~~~~~~~~~~

A grant in cycle G is fetched in cycle F = G + 2. The bucket RAM is read (or written, for a write token) in F, its output appears in F+1 and is held in the EBR output register in F+2, the key compares are made per EBR slice with the parity partials in F+3, and the result bus carries the status and slot of up to two lookups, a write token's SRAM write or a token's completion in F+4. Every operation leaves its bank exactly four cycles after its fetch. The buses of each quarter of the banks are ORed into a register in F+5 and gathered into one register in F+6, where the items are packed in order. Item 1 of a bus never comes without item 0, so the packing is one multiplexer per place. In F+7 the packed items are held in registers together with the choice of item, write or probe for each SRAM request slot, and all items of one cycle enter the SRAM request FIFOs together at G + 10, which keeps each bank's order. The route takes a probe or a replayed write no earlier than the cycle after the update engine raises it. A write token must be fetched at least two cycles after the update engine hands it over, because each bank keeps its own copy of the write data.

A grant pushes at most one pair entry into each SRAM request FIFO at G + 10, and the room is assumed to show a push within two cycles, so every cycle that may grant keeps one entry of each usable FIFO reserved from that cycle through G + 11. The grant permission for the next cycle is high only if the room of every usable SRAM exceeds its reservations, so continuous grants need at least 13 of the 32 pair entries free. It is also low while the update engine holds grants. The response merge keeps a two-entry buffer behind each SRAM return FIFO. A buffer pops its FIFO whenever its own count is below two, so a pop depends only on that count, the FIFO's registered valid flag and the core reset. The merge takes at most one return from each buffer per cycle and pushes its reply three cycles after the take. The syndrome is registered with the taken item, the corrected word a cycle later, and the packed replies, their epoch and the event counts in the third cycle. The transmit room is also assumed to show a push within two cycles. It is registered, and the permission to take a reply is registered from that copy, so a reply is taken only when the room seen two cycles earlier exceeds the number of cycles among the last six that took a reply, the most recent cycle always counting as one. Continuous replies therefore need 7 of the 512 transmit entries free. When the heads of the two buffers carry different epochs, SRAM B's return waits a cycle, because the replies of one push share an epoch.

Table update engine
~~~~~~~~~~~~~~~~~~~

The engine runs one host command at a time. It hashes the key, places a read token in the bank's queue, and decides from the returned bucket. The bank copies the bucket in F+3 into a register that shifts down by one EBR's width every cycle and sends it in eight 36-bit beats, one EBR's word each, lowest first, in F+4 to F+11. The core ORs the beats of all banks into one register and undoes the interleaving by wiring alone, and the engine has the whole bucket in F+13. One command at a time keeps the beats of two buckets apart, and the bank checks it in simulation. An insert takes the way holding the key, or else the lowest free way, and is rejected when the bucket has neither. It then places a write token, which writes the bucket and carries the result word to both SRAMs. A delete writes only the bucket. A search or read-slot reads the result word through one SRAM. Clear writes every bucket empty. Codes 6 to 15 reach the engine without an operand check, and it answers them, like any code it does not know, with return code 4 and every other field zero.

Ordering
--------

Per bank, operations keep their queue order from the queue to the SRAM request queues, and every SRAM serves its queue in order. The outcomes below follow.

+--------------------------------------+----------------------------------------------------------------+
| Requests meeting                     | Outcome                                                        |
+======================================+================================================================+
| one key in both hash lanes in one    | both are answered; if they are adjacent in the queue they      |
| cycle                                | share one fetch, and both see the same bucket                  |
+--------------------------------------+----------------------------------------------------------------+
| a lookup and an insert of its key    | the lookup sees the table before or after the insert, decided  |
|                                      | by its place in the bank queue relative to the write token     |
+--------------------------------------+----------------------------------------------------------------+
| a lookup and a result change of its  | the lookup returns the old or the new result, never another    |
| key                                  | key's; a lookup fetched after the write token reads the new    |
|                                      | word, because the write is ahead of it in both SRAM queues     |
+--------------------------------------+----------------------------------------------------------------+
| a lookup and a delete of its key     | a hit with the old result, or a miss                           |
+--------------------------------------+----------------------------------------------------------------+
| a delete and a re-insert of one slot | a lookup of the old key misses or returns the old result; a    |
| under lookups                        | lookup of the new key misses or returns the new result         |
+--------------------------------------+----------------------------------------------------------------+
| two host commands                    | cannot meet, since one command runs at a time                  |
+--------------------------------------+----------------------------------------------------------------+
| a register read during an update     | returns the register's value before or after the update;       |
|                                      | RSP registers change only when the command completes           |
+--------------------------------------+----------------------------------------------------------------+
| lookups in different banks           | order is free; replies may leave in any order                  |
+--------------------------------------+----------------------------------------------------------------+

A lookup never sees a torn bucket, because a bucket is written in one cycle across its EBRs and a lookup reads it in one other cycle.

Resets
------

Each domain has its own reset, synchronized to its clock and released after its PLL has locked and the board reset pin is high. The table (bucket RAMs and SRAM contents) survives every reset, and only the clear command or configuration empties it. No port accepts a transfer while the logic behind it is in reset.

+----------------+-------------------------------------------------------------------------------+
| Domain         | What a reset of this domain alone does                                        |
+================+===============================================================================+
| receive        | discards partial frames and starts a retrain; the receive FIFO is emptied as  |
|                | a whole and the tag map answers the requests it held; the note queue and the  |
|                | notes of a frame already accepted are kept                                    |
+----------------+-------------------------------------------------------------------------------+
| transmit       | keeps the transmit FIFO, whose read side waits through the reset, advances    |
|                | the epoch so that the framer drops the replies of the old one, and starts a   |
|                | retrain; the tag map, sequence numbers and replay buffers are kept, so every  |
|                | request that loses its reply is answered with status error                    |
+----------------+-------------------------------------------------------------------------------+
| SRAM A or B    | stops new commands at that SRAM's request FIFO, lets a started access finish, |
|                | returns the reads still queued with status error, and replays every mirrored  |
|                | write that SRAM missed before it serves reads again; meanwhile all reads go   |
|                | to the other SRAM and the picker grants one fetch per cycle                   |
+----------------+-------------------------------------------------------------------------------+
| core           | restarts the queues, picker and update engine, forces both link directions to |
|                | retrain, and the tag map answers the dropped requests; the pending mirrored   |
|                | write is held outside the reset and replayed to both SRAMs before any lookup  |
|                | is granted                                                                    |
+----------------+-------------------------------------------------------------------------------+
| register port  | every SPI transfer returns ready = 0 and writes are ignored; the update       |
|                | engine stops only between tokens, so no bucket is half written; a command     |
|                | runs only if all its operands were written after the reset                    |
+----------------+-------------------------------------------------------------------------------+

The core reset synchronizer has six copies of its last flop, all released in the same cycle, one each for the core, the receive link, the transmit link, each SRAM port and the register port, because a single flop for loads across the whole die left a route of 5.6 ns ahead of the receive queue's read side (run ``pnr-r10``). The five further copies are device flops (``FD1S3BX``), because synthesis merged inferred copies into one (run ``pnr-r13``). Inside a domain, logic far from the reset synchronizer takes the reset from a registered copy, a cycle later: each group of receive lanes and the receive calibration, the receive framer with the write sides of the receive and note queues, the transmit framer with the reply queue's read side, each SRAM port's queues and its pins, and each group of nine DQ pins.

The SPI shifter has no clock while SCLK is idle, so it is reset by CS# high. At the register port's reset release, the management side loads its toggle record from the synchronized SPI-side toggle, so a transfer shifted in during the reset is never taken afterwards.

Latency
-------

The bound is 2 us from the first bit of a request frame at the pins to the last bit of its reply frame, at full rate.

+------------------------------------------+-----------+
| Stage                                    | Budget    |
+==========================================+===========+
| deserialize, align, deskew               | 50 ns     |
+------------------------------------------+-----------+
| wait for the frame's CRC (10 words)      | 83 ns     |
+------------------------------------------+-----------+
| receive FIFO, unpack, hash               | 136 ns    |
+------------------------------------------+-----------+
| bank queue and picker wait               | 426 ns    |
+------------------------------------------+-----------+
| bucket read and compare                  | 55 ns     |
+------------------------------------------+-----------+
| SRAM crossing, queue, access, capture,   | 253 ns    |
| return                                   |           |
+------------------------------------------+-----------+
| response merge, transmit FIFO            | 90 ns     |
+------------------------------------------+-----------+
| reply frame wait and serialization       | 208 ns    |
+------------------------------------------+-----------+
| total                                    | 1,301 ns  |
+------------------------------------------+-----------+

Only the queue wait depends on the key distribution. The full-length runs measure it.

Resources
---------

The plan's estimate was 48,400 LUTs and 146 EBRs for either image. The figures below count the logic cells, flip-flops and EBRs of each unit in the release routes of run ``full-r6`` (L2 seed 3 and flow seed 3, ``flow/unit_cells.py``). A logic cell is one of nextpnr's, which counts both halves of every carry cell and the logic half of every distributed RAM, so the figures run above the LUT4 counts of a synthesis. The estimates are neither padded nor cut to.

+--------------------------------+----------------+--------------------+--------------------+
| Unit                           | Estimate       | L2                 | Flow               |
+================================+================+====================+====================+
| bank storage and match, 16     | 16,000 LUTs,   | 16,976 cells,      | 17,997 cells,      |
|                                | 128 EBRs       | 128 EBRs           | 128 EBRs           |
+--------------------------------+----------------+--------------------+--------------------+
| 16 bank queues: entry stores   | 7,200 LUTs     | 14,433 cells       | 18,003 cells       |
| and head stores                |                |                    |                    |
+--------------------------------+----------------+--------------------+--------------------+
| dispatch picker and age        | 9,000 LUTs     | 7,011 cells        | 7,013 cells        |
| matrix                         |                |                    |                    |
+--------------------------------+----------------+--------------------+--------------------+
| dispatch input stage and       | none           | 714 cells          | 1,080 cells        |
| admission                      |                |                    |                    |
+--------------------------------+----------------+--------------------+--------------------+
| unpack and two hash lanes      | 1,800 LUTs     | 1,200 cells        | 1,316 cells        |
+--------------------------------+----------------+--------------------+--------------------+
| result routing and merge       | 3,000 LUTs,    | 2,551 cells, no    | 2,506 cells, no    |
|                                | 4 EBRs         | EBR                | EBR                |
+--------------------------------+----------------+--------------------+--------------------+
| table update engine            | 2,000 LUTs,    | 715 cells, no EBR  | 681 cells, no EBR  |
|                                | 4 EBRs         |                    |                    |
+--------------------------------+----------------+--------------------+--------------------+
| register port and counters     | 1,500 LUTs,    | 1,028 cells, no    | 1,028 cells, no    |
|                                | 2 EBRs         | EBR                | EBR                |
+--------------------------------+----------------+--------------------+--------------------+
| link: receive                  | 5,500 LUTs,    | 4,862 cells, 15    | 4,862 cells, 15    |
|                                | 8 EBRs, both   | EBRs               | EBRs               |
+--------------------------------+ directions     +--------------------+--------------------+
| link: transmit, with the       |                | 4,811 cells, 8     | 4,811 cells, 8     |
| outstanding-tag map            |                | EBRs               | EBRs               |
+--------------------------------+----------------+--------------------+--------------------+
| SRAM ports, two                | 2,400 LUTs     | 2,042 cells        | 2,042 cells        |
+--------------------------------+----------------+--------------------+--------------------+
| whole image                    | 48,400 LUTs,   | 58,133 cells,      | 63,337 cells,      |
|                                | 146 EBRs       | 38,812 flip-flops, | 45,189 flip-flops, |
|                                |                | 151 EBRs           | 151 EBRs           |
+--------------------------------+----------------+--------------------+--------------------+

The rest of the core (the core reset copies, the token register and the in-flight counters) takes 791 cells in L2 and 998 in flow, the rest of the shell 176, and nextpnr's own feed and constant cells 823 (824 in flow). The receive link's 15 EBRs are the receive queue's 197-bit entries in 11 and the note queue's 59-bit entries in four, both in the 18-bit mode, which their output registers need. The images also use 1,366 (L2) and 1,718 (flow) LUT RAM write ports. The flow image is about 5,200 cells larger than L2, mostly in the wider queue entries. A queue entry holds the key, the tag, the bucket, the epoch, the kind, an arrival stamp and the same-bucket flag, which is 98 bits in the L2 image and 142 bits in the flow image. Each queue is kept in two distributed RAMs (even and odd positions) so that it takes two writes and reads two neighbours per cycle, and most of its cost is the 2:1 selects on every written and read bit, so the queues take about twice the plan's estimate, which is why both images exceed the plan's total. Both fit the device, whose 83,640 logic cells leave 30 % and 24 % free, and whose 208 EBRs leave 57.

Floorplan
---------

The link shell sits in the left columns, SRAM A's port under the top edge and SRAM B's port at the right edge, each beside its pins. ``flow/floorplan.py`` holds these as placement regions: the link's logic in columns 0 to 25, SRAM A's pin logic in rows 0 to 16 from column 60 and the rest of the port in columns 70 to 110 of rows 0 to 12, and SRAM B's port in columns 104 to 126. The register port and the core, apart from the banks and the grant block, are left to the placer. With the register port held beside SRAM B's port, the static placer's strict legalisation did not finish once the counter store became a LUT RAM (run ``pnr-r5``).

The 128 bank EBRs take 32 of the 52 EBR sites of each of the four EBR rows (rows 22, 46, 70 and 82), four banks to a row and eight neighbouring sites to a bank in the order of the bank's EBRs, banks 4r to 4r + 3 on row r. The four columns of banks start at the sites in columns 22, 40, 69 and 87. Each bank's match logic is held to a box of its own, and no two boxes overlap. The boxes are split between the EBR rows (rows 10 to 31, 32 to 55, 56 to 75 and 76 to 93) and between the columns of banks (columns 26 to 40, 41 to 62, 63 to 84 and 85 to 103), so SRAM B's port starts at column 104. A bank fills about half its box. The grant block, the entry stores, the input stage and the other core units are left to the placer. Without regions the placer spread the EBRs of 14 of the 16 banks over two EBR rows and one bank's over 103 columns, and routing stalled on the nets inside the banks (run ``pnr-r3``). The EBRs of each bank are placed on their sites in order, so that the read token's copy shifts between neighbouring columns (run ``pnr-r4``).

The static placer ignores regions until it legalises, and its legaliser never moves a cell of a cluster (such as a LUT and the flip-flop it feeds through DI) out of a site it has taken, so a region that shares tiles with others can be left without room. Overlapping bank boxes and a grant box over eight of them (``FLOORPLAN=split``) left every route of runs ``pnr-r12`` and ``pnr-r13`` unplaced, although every region fitted its box even at 75 % of each tile's sites. ``make regions`` writes each region's demand against its box, as a maximum flow of cells onto tiles and as the fill of each group of tiles if every region spread evenly. It counts logic cells, which include the two cells that fill a LUT RAM's write slice, flip-flops and LUT RAM write ports, one per tile. It pools the sites of a group of tiles, so it does not see that the flip-flops of a slice share their clock, clock enable and reset, and a region it passes can still fail to legalise (run ``review-floorplan-hold``).

The bank boxes of EBR row 22 start at row 10 and share rows 10 to 16 of columns 60 to 103 with SRAM A's pin region, and rows 10 to 12 of columns 70 to 103 with the rest of SRAM A's port, 264 logic tiles in all. The routes of run ``pnr-r16`` placed 558 (L2) and 665 (flow) bank cells there beside 22 cells of the port. About 40 to 60 bank cells of each route lie outside their own box, most of them DIB flops that the pre-route pass moved to the nearest free site in any region and the rest LUTs that the placer's refinement left outside (run ``review-floorplan-hold``).

The shell is synthesized as its own netlist, once for both images, and stitched under the top level with no optimization across the boundary, so both images contain the same shell cells under the same names. One route of the L2 image is the reference, and every other image and seed is placed with each shell cell on the bel that the reference gave it. nextpnr packs a flip-flop with the LUT that drives it, carry cells into chains and a LUT RAM with its write port, and its static placer takes such a cluster as fixed once its first cell is placed. Each cluster that holds a shell cell is therefore placed whole, with the carry cells that nextpnr adds and any core cell packed into a shell slice, and the run stops if a cluster would be placed in part or a flip-flop would be placed apart from the LUT that feeds it inside the slice. The packer chooses which of several flip-flops shares a slice with the LUT, carry or LUT RAM output that drives them all, and which flip-flop of constant data shares one with its single constant driver, by the order in which it meets them, and that order differs between the images. Before packing, every flip-flop but the first shell flip-flop of such a shared output therefore takes it through a LUT of its own, and every shell flip-flop whose data the shell itself holds constant is given a constant LUT. A constant that the core drives into the shell comes from a LUT in the core, because the packer would otherwise fold it into the shell's LUTs, and every shell flip-flop whose data comes from outside the shell takes it through a shell LUT, so that it shares its slice with the same cell in both images. Two routed images have the same shell when their placements agree in every shell cell (bel and cell parameters) and in every cell on a pad, I/O logic or clocking site, and their configurations agree in every pin, bank, edge clock and PLL tile apart from routing. The L2 and flow images of run ``shell-lock`` (two seeds each) agree in all 18,353 shell cells, 165 pads and 192 pin tiles.

Verification
------------

The bit-exact Python model (``model/le_model.py``) covers the hash, bucket fill, rejected inserts, deletes, result words with their code, reply status and the link frames. Its own tests (``model/tests``) take every expected value from the interface document and compute it by an independent method.

The top-level testbench (``tb/``) drives the pins of ``le_top``. It contains a model of the host's link end (24 lanes with per-lane skew and a host clock offset, training, back-to-back frames, sequence numbers, go-back-N replay, CRC errors in both directions, the burst rule on reply frames, tags from a last-in first-out free list, at most 144 outstanding), two SRAM models that check setup and hold at the pins and return unknown data outside the valid window, and an SPI host. The table is loaded through a simulation backdoor into the bucket RAMs and both SRAM models, or it starts empty and the SPI host inserts every entry before the lookups start. Only the second kind of scenario runs on the synthesized netlist, which has no backdoor. The testbench logs every reply and command, and ``model/check.py`` compares the log with the model. A lookup racing a command may see any table version that could have been current between its send and its reply, while commands have exact outcomes because they run one at a time.

A scenario's full table is as many distinct random keys as the image has slots, offered in order. A bucket receives a binomial number of them with mean 4 (L2) or 2 (flow), so the expected number loaded is 8,192 times the mean of the smaller of that number and the ways. This is 26,367 keys (80.5 %) for L2 and 11,950 keys (72.9 %) for flow. The remainder are rejected inserts.

The protocol models and what they leave out are described in the protocol models document. Each of their counterexamples is a testbench case listed in the design review.

The testbench counts the conditions that this document names: lookups of one bucket sharing a fetch, fetches in two banks in one cycle and two paired fetches in one, a window in which every queue shows a head, a full queue and the lanes it stops, the host at its outstanding limit, a refused insert, a delete of an absent key, each reply status, a write behind a read and a read behind a write on each SRAM, corrected and uncorrectable result words, lookups fetched just before and after a write of their bucket, and register reads during traffic. Grants to four distinct banks in one cycle cannot occur, because the picker grants two fetches at most, and the testbench fails a run that fetches in more. Each condition is named by a CI or reset scenario of both images, whose run fails if it stays at zero. Those scenarios and the unit testbenches of the update engine, the register port and the clocking reach 98.0 % of the RTL's lines in the L2 image and 98.1 % in the flow image, and the lines that no run reaches are listed with their reasons in ``tests/cases/coverage.waived`` (run ``coverage``).
