Board and host hand-off
=======================

The lookup engine is one LFE5U-85F-7BG554C in CABGA554 with two mirrored 36-bit synchronous SRAMs beside it. The network processor sends lookup requests over the 24-lane request link and receives replies over the 12-lane reply link, and its host software loads and edits the table through the SPI register port. The L2 and flow images have the same pins, pin settings and register map (run ``full-r3`` compared the pins, pin settings and clock settings of all eight routes), so one board carries either image, and the host tells them apart by the ID register. The interface document holds the formats and rules in full, and the specification holds their derivation.

Pins and banks
--------------

The link takes the left banks alone, and each SRAM takes a side of its own. Every pin and its I/O standard are in ``constraints/le_top.lpf`` and in the generated pin table of ``doc/pins.rst``, which ``make pins`` compares with the constraints, as it checks the constraints against the package database. The bank arithmetic and the lane order are given in ``doc/pins.rst`` as well.

+-------+--------+-------+-------------------------------------------------------------+
| Banks | Side   | VCCIO | Pins                                                        |
+=======+========+=======+=============================================================+
| 0, 1  | top    | 3.3 V | SRAM A, the 25 MHz reference clock (bank 0)                 |
+-------+--------+-------+-------------------------------------------------------------+
| 2, 3  | right  | 3.3 V | SRAM B, the SPI register port and ``irq_n`` (bank 2)        |
+-------+--------+-------+-------------------------------------------------------------+
| 4     | bottom | 3.3 V | ``rst_n``, ``status[3:0]``                                  |
+-------+--------+-------+-------------------------------------------------------------+
| 6, 7  | left   | 2.5 V | request lanes and clock, reply lanes and clock              |
+-------+--------+-------+-------------------------------------------------------------+
| 8     | bottom |       | configuration only, no user pins                            |
+-------+--------+-------+-------------------------------------------------------------+

Every single-ended pin is LVCMOS33. The SRAM pins drive 8 mA with fast slew, and ``spi_miso``, ``irq_n`` and ``status`` drive 8 mA. ``rst_n`` and ``spi_cs_n`` have the device's pull-up enabled, so both read high when nothing drives them.

The request lanes and the request clock are terminated on chip with 100 ohm (``DIFFRESISTOR=100``), so the board must not add termination to them. The reply lanes and the reply clock leave from true LVDS outputs on A/B pairs and are terminated at the network processor's receiver. The board ties the SRAMs' byte writes, OE#, ZZ and CEN#, and the device drives SRAM address lines 17 to 15 low.

The status pins show the core's reset, the lock of each link direction and the lock of both PLLs, as listed in ``doc/pins.rst`` under Status outputs. ``irq_n`` is low from the end of every table command until the host reads CMD_STATUS.

Clocks
------

The board supplies one clock, and the network processor supplies two. Entries marked (A) are assumptions that no run has checked and that hold until the board's parts are chosen.

+----------------+------+----------+----------------------+----------------------------+----------------------------+
| Clock          | Pin  | Standard | Frequency            | Tolerance                  | Jitter                     |
+================+======+==========+======================+============================+============================+
| ``clk_25m``    | A2   | LVCMOS33 | 25 MHz, from an      | 50 ppm (A)                 | within the ECP5 data       |
|                |      |          | oscillator on the    |                            | sheet's limit for a PLL    |
|                |      |          | board                |                            | input (A)                  |
+----------------+------+----------+----------------------+----------------------------+----------------------------+
| ``rx_clk_pad`` | H2   | LVDS     | 240 MHz, forwarded   | 50 ppm (A), and at most    | common to the clock and    |
|                |      |          | by the network       | 100 ppm from the device's  | its lanes, not budgeted    |
|                |      |          | processor with its   | reply clock                | (A)                        |
|                |      |          | request lanes        |                            |                            |
+----------------+------+----------+----------------------+----------------------------+----------------------------+
| ``spi_sclk``   | K23  | LVCMOS33 | 50 MHz at most, from | no figure assumed          | no figure assumed          |
|                |      |          | the host             |                            |                            |
+----------------+------+----------+----------------------+----------------------------+----------------------------+

The reply clock and every internal clock but rx_clk come from the 25 MHz reference through the two PLLs. With both clocks within 50 ppm, the two ends differ by at most the 100 ppm that the simulations ran. The CI scenarios (``tests/cases/ci.list``) run the host's clock 100 ppm fast and 100 ppm slow, and the release set of run ``sim-full-r10`` runs it 100 ppm slow, six of its scenarios with 8 ns of lane skew. At 100 ppm slow the L2 request peak still exceeds 120 M/s (specification, Rates). The request lanes may be skewed against each other by up to two word cycles (16.7 ns), which the receiver removes.

Power-up, configuration and reset
---------------------------------

The supplies follow the ECP5 data sheet, and the design adds no order of its own between them. Bank 8 and the mode pins are left to the board's choice of configuration. The bitstreams are packed with ``ecppack --compress`` and no other option, so a faster SPI flash mode, a user code or a configuration frequency needs a repacked bitstream.

1. The supplies come up and the device is configured with one image. Configuration empties the table and clears the link's sequence numbers and outstanding tags, so the host must reload the table and restart its own link state after every configuration.
2. Every domain starts in reset at configuration. The register port, the core and both SRAM ports leave reset once PLL S has locked and ``rst_n`` is high, the reply side once PLL T has locked as well, and the request side once the forwarded clock runs. ``status[3]`` (both PLLs locked) and ``status[0]`` (core out of reset) go high.
3. The host and the device train both link directions, and ``status[1]`` and ``status[2]`` (request and reply link locked) go high.
4. The host checks the ID and STATUS registers, loads the table and starts traffic, as below.

``rst_n`` low holds every domain in reset and can be driven at any time, by a supervisor or by the host. The table survives it, as it survives every reset (specification, Resets). The host can also reset a single domain through the CONTROL register.

Link training and the host
--------------------------

The host's side of the link is given in full in ``doc/interface.rst`` under Link, and its main duties are these.

- The host sends training blocks until both ends are locked, with its own receiver's lock in the ``S`` nibble, and leaves training only under the rule of the Training section.
- It keeps every request frame until an ``ack`` covers it, with at most 16 unacknowledged. It resends from the oldest after 512 word cycles without a new acknowledgement, and once for each ``ack`` and epoch that arrives with ``nak`` set.
- It copies the epoch of the last good reply frame into every header and resends from its oldest unacknowledged frame when that epoch changes.
- It takes reply frames in order and ahead of order, and sets ``nak`` and ``gap`` in every request header while a reply gap is open, under the rules of the Reply frames section.
- It drops its receive lock and trains again after 4 bad reply frames among 16.
- It keeps at most 144 requests outstanding with distinct tags, acknowledges a reply no later than in the frame that reuses its tag, and discards the second error reply that a retrain can give a request.

A retrain recalibrates every lane's input delay, so a request outstanding across it waits 25 to 50 us for its reply (run ``link-naks``), and up to 60.1 us while new requests arrive at up to the link's peak, because its error reply is given at least one reply slot in eleven beside the replies of new requests (runs ``framer-peak``, ``retrain-backlog``). Lookups of distinct buckets in one bank must stay within the specification's per-bank limit of 72 M/s for the 2 us latency bound to hold.

Loading the table and starting traffic
--------------------------------------

Every SPI transfer is 48 bits in mode 0, with CS# high for at least 200 ns between transfers. A read takes two transfers, the second of which returns the data, and every transfer returns the ready bit, the busy bit and the command sequence. The register map is in ``doc/interface.rst`` under Registers.

1. Read ID (0x00). It is 0x4C45_0000 for the L2 image and 0x4C45_0001 for the flow image. If the second transfer returns ready 0, the first was not taken, because the register port was in reset, and the read is repeated.
2. Read STATUS (0x01) until bits 0, 3 and 4 are set (core out of reset, both PLLs locked).
3. For each entry, write the key registers of the image (KEY0 and KEY1 for L2, KEY0 to KEY3 for flow) and RESULT (0x08), then write 1 (INSERT) to COMMAND (0x0A).
4. Wait until the command sequence in the returned bits has advanced by one, or until ``irq_n`` falls, then read CMD_STATUS (0x0B). Return code 0 is an insert, and RSP_SLOT (0x0C) holds its slot. Code 1 is a full bucket, whose entry was not stored. Code 4 means that an operand was not written since the register port's last reset, and code 5 that the core was reset during the command. A COMMAND write while busy is ignored, so the next command must wait for the sequence to advance.
5. Optionally write SNAPSHOT (0x1F) and read the inserts (0x26) and rejected inserts (0x27) counters to confirm the count.
6. Once STATUS bits 1 and 2 are set and the host's own receiver is locked, send lookups.

Operand registers keep their values, so an entry that shares a key register with the previous one needs only the registers that differ. CLEAR (5) empties every bucket, which is needed only to reload a table without a new configuration. Inserts and deletes can go on while traffic runs, but traffic should stop for a CLEAR. A CLEAR takes 1.53 ms, and lookups during it are not bounded by 2 us. In the L2 image they took up to 3.1 us at 20 M/s, and of 120 M/s offered about 105 M/s were carried, the rest waiting in the host until the backlog drained, about 2 ms after the CLEAR (run ``clear-traffic``).

Board figures of the I/O budgets
--------------------------------

The I/O budgets of the specification (Interface timing) assume these board, SRAM and host figures (A). A board, SRAM or host outside them must be taken through its budget again.

+-------------------------------------------+---------------------------------------+
| Figure                                    | Assumed                               |
+===========================================+=======================================+
| SRAM trace delay, each way                | 0.8 ns                                |
+-------------------------------------------+---------------------------------------+
| skew between the device's SRAM I/O        | 0.2 ns                                |
| registers                                 |                                       |
+-------------------------------------------+---------------------------------------+
| SRAM setup and hold                       | 1.5 ns, 0.5 ns                        |
+-------------------------------------------+---------------------------------------+
| SRAM clock to output and output hold      | 3.2 ns, 1.0 ns                        |
+-------------------------------------------+---------------------------------------+
| SRAM bus release after its clock          | 1.0 ns                                |
+-------------------------------------------+---------------------------------------+
| SPI trace delay, each way                 | 0.8 ns, with 0.2 ns between SCLK and  |
|                                           | MOSI or CS#                           |
+-------------------------------------------+---------------------------------------+
| host's SCLK after its own clock edge      | 0 to 1.0 ns                           |
+-------------------------------------------+---------------------------------------+
| host's MOSI and CS# after its falling     | 1.0 ns or less                        |
| SCLK edge                                 |                                       |
+-------------------------------------------+---------------------------------------+
| host's MISO setup and hold                | 1.5 ns, 0.5 ns                        |
+-------------------------------------------+---------------------------------------+
| reply lanes matched to the reply clock    | within 0.1 ns                         |
+-------------------------------------------+---------------------------------------+
| device's reply lane change at the pins    | within 0.16 ns of each clock edge     |
+-------------------------------------------+---------------------------------------+
| host's setup and hold on the reply lanes  | 0.25 ns each                          |
+-------------------------------------------+---------------------------------------+

The SRAM is a 36-bit pipelined synchronous SRAM with no bus turnaround cycles, clocked at 120 MHz by the device's forwarded clock.

Release images
--------------

``make release`` builds both images from a clean checkout and writes them to ``build/release``. It fails on any clock under its target, any hold or crossing fault, any difference between the two images' shells and pins, any missing report and a checkout with uncommitted changes.

+--------------------+---------------------------------------------------------------+
| File               | Contents                                                      |
+====================+===============================================================+
| ``l2.bit``         | the L2 image                                                  |
+--------------------+---------------------------------------------------------------+
| ``flow.bit``       | the flow image                                                |
+--------------------+---------------------------------------------------------------+
| ``manifest.json``  | the commit, seeds, tool versions and every figure below       |
+--------------------+---------------------------------------------------------------+
| ``manifest.txt``   | the same in short text                                        |
+--------------------+---------------------------------------------------------------+

The figures of release 1.3 come from its manifest, written by ``make release`` in a clean clone of commit c8b1bcb after ``make full`` had routed all eight images there (run ``full-r6``). Later commits change the documents, the run records and a unit testbench. Each ``images.*`` field is read once for ``l2`` and once for ``flow``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Manifest field
     - L2
     - Flow
   * - ``images.*.seed``
     - 3, the shell's reference
     - 3, shell locked
   * - ``images.*.bitstream.sha256``
     - ``c6e8fe23679afd3ff7bf8c4c137a5303f1a92c6e89ca6fb2dd39712e5a972401``
     - ``a8fc80a8b8c0994b68412a7de3be4668e5dbe15021e2b4a5439830a22462f8ba``
   * - core_clk, routed against 75 MHz
     - 88.43 MHz
     - 87.73 MHz
   * - tx_clk, rx_clk, sram_clk and capture_clk, routed against 120 MHz
     - 148.35, 161.39, 168.78 and 236.74 MHz
     - 149.52, 159.49, 158.55 and 215.89 MHz
   * - mgmt_clk and the SPI clock, routed against 50 MHz
     - 104.98 and 174.06 MHz
     - 107.99 and 169.26 MHz
   * - ``images.*.hold.worst_slack_ns``
     - 0.092
     - 0.092
   * - ``images.*.utilization``: logic cells, flops, LUT RAM, EBR, I/O
     - 58,133 (69.5 %), 38,812, 1,366, 151, 165
     - 63,337 (75.7 %), 45,189, 1,718, 151, 165

The tools are yosys 0.69+post, nextpnr-ecp5 0.11.1 and ecppack 1.4-12-ge821bcb, with a Trellis database that carries no version, recorded by its digest.

Full-size run
-------------

``make full`` runs the full-size checks that a release needs, outside CI. A release takes them from a clean checkout, which the target itself does not check. It synthesizes both images and routes the L2 reference (seed ``REF_SEED``), then routes the seven other images and seeds side by side with their shells locked to it (up to ``FULL_JOBS`` routes at a time, 8 by default). The protocol models (``make model``) and the full-length simulations (``make sim-full``) run beside the routes. The locked routes are the product, so no seed but the reference is routed without the lock. The target passes only when all of these hold:

- the protocol models and every full-length simulation pass,
- the reference route passes, because no route locked to a failed reference is taken,
- for each image, the route of the release seed (``RELEASE_SEED_l2``, ``RELEASE_SEED_flow``) and the route of at least one of the three other seeds pass,
- the shells and pins of every pair of passing routes compare equal (``flow/compare_shell.py``).

A route passes when nextpnr exits without error, every clock of the crossing inventory but the two edge clocks, for which nextpnr reports no figure, has a routed figure at or above its specified target, the hold check and the routed crossing check report no fault, and the text configuration is written. nextpnr runs with no allow-fail or allow-unconstrained option, and a clock constrained to any other frequency than the specification's also fails. A route still running after ``PNR_TIMEOUT`` (90 minutes by default) is stopped and counted as stalled.

``flow/full_verdict.py`` judges the routes from the files each route leaves beside it and prints one table of all eight, with each clock's routed and constrained frequency, the hold and crossing results and the route's result (pass, miss or stalled). It fails on any missing route file and on any file older than the netlist or the reference route, and it never takes the ``.config.tmp`` of a missed route. The verdict is kept in ``build/full/verdict.txt`` and the output of the models and simulations in ``build/full/simulation.log``.

Known issues for the board and host
-----------------------------------

- Every timing figure comes from nextpnr's timing model and from the hold check's own figures, of which the DIB hold figure is substituted and the 0.3 ns margin for clock skew is assumed (run ``hold-figures``). No image has run on a board.
- The register port's pin paths are routed afresh in each image, so its routed figures differ between the images by up to 0.83 ns. The budget takes the worse image, and MISO's setup at the host keeps 1.06 ns and CS# its 0.44 ns recovery margin on the assumed board and host figures (run ``full-r6``).
- A request frame lost together with the first reply frame that carries a reply to one of its requests exceeds the 2 us latency bound. Its derived bound is 2,943 ns, to which its scenarios are held, and over -100 to 100 ppm and up to 16,000 ps of lane skew it reached 2,407 ns in L2 and 2,230 ns in flow. The same derivation bounds one lost reply frame by 2,130 ns and a lost repair by 2,314 ns, so neither is shown to meet 2 us, although no run of either has exceeded 1,916 ns. Each bound takes the latency budget's 1,301 ns as the latency without a fault (runs ``link-double-fault``, ``link-double-fault-bound``).
- Two hot keys in different buckets of one bank at 75 M/s reach 2,016 ns (run ``sim-full-r10``), which is why the per-bank limit is 72 M/s.
- The per-entry hit bit and the aging sweep are not built, so the host must remove stale entries itself with DELETE.
