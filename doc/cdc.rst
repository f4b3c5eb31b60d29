Clock crossings
---------------

Every clock crossing is in the shell. The core runs on ``core_clk`` alone and sees every shell signal in that domain. Data crosses in four ways:

- an async FIFO (``le_async_fifo``) for every stream, with Gray-coded pointers and a reset hold flag passed each way through ``le_sync``,
- a two-flop synchronizer (``le_sync``) for single-bit levels and toggles,
- a handshake, whose data is held in the source domain and sampled in the destination domain without a synchronizer, once the request has passed its own synchronizer,
- a reset synchronizer (``le_reset_sync``) per domain reset, asserted asynchronously and released after three clock edges.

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
     - receive queue ``u_link_rx.u_fabric.u_rxq``: write pointer (8 bits), write reset hold
     - async FIFO, block RAM, 128 entries
     - pointer skew, level arrival
   * - ``core_clk``
     - ``rx_clk``
     - receive queue: read pointer (8 bits), read reset hold
     - async FIFO
     - pointer skew, level arrival
   * - ``rx_clk``
     - ``tx_clk``
     - note queue ``u_link_rx.u_fabric.u_notes``: write pointer (5 bits), write reset hold, storage
     - async FIFO, LUT RAM, 16 entries
     - pointer skew, level arrival
   * - ``tx_clk``
     - ``rx_clk``
     - note queue: read pointer (5 bits), read reset hold
     - async FIFO
     - pointer skew, level arrival
   * - ``core_clk``
     - ``tx_clk``
     - reply queue ``u_link_tx.u_fabric.u_txq``: write pointer (10 bits), write reset hold
     - async FIFO, block RAM, 512 entries
     - pointer skew, level arrival
   * - ``tx_clk``
     - ``core_clk``
     - reply queue: read pointer (10 bits), read reset hold
     - async FIFO
     - pointer skew, level arrival
   * - ``core_clk``
     - ``sram_clk``
     - request queues ``u_sram_a.u_request`` and ``u_sram_b.u_request``: write pointers (6 bits), write reset holds, storage
     - async FIFO, LUT RAM, 32 entries
     - pointer skew, level arrival
   * - ``sram_clk``
     - ``core_clk``
     - request queues: read pointers (6 bits), read reset holds
     - async FIFO
     - pointer skew, level arrival
   * - ``sram_clk``
     - ``core_clk``
     - return queues ``u_sram_a.u_return`` and ``u_sram_b.u_return``: write pointers (5 bits), write reset holds, storage
     - async FIFO, LUT RAM, 16 entries
     - pointer skew, level arrival
   * - ``core_clk``
     - ``sram_clk``
     - return queues: read pointers (5 bits), read reset holds
     - async FIFO
     - pointer skew, level arrival
   * - ``rx_clk``
     - ``tx_clk``
     - ``rx_locked`` and ``partner_locked`` (``u_link_tx.u_fabric.u_rx_state``)
     - two-flop synchronizer, levels
     - level arrival
   * - ``mgmt_clk``
     - ``rx_clk``, ``tx_clk``
     - counter snapshot request (``u_snap.u_request_sync`` in each link half)
     - toggle
     - level arrival
   * - ``rx_clk``, ``tx_clk``
     - ``mgmt_clk``
     - snapshot answer (``u_snap.u_answer_sync``), with the counter copy ``counts`` (160 and 96 bits) into ``u_regs.link_shadow``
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
     - ``ack_toggle`` (``u_regs.spi.ack_sync``), with the reply word (47 bits) into ``out_shift`` on the first falling edge of the next transfer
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
     - core counter snapshot (``u_regs.snapshot_agent``, ``u_regs.core_requester``), with 320 counter bits into ``core_shadow``
     - four-phase handshake
     - level arrival, handshake lag
   * - ``mgmt_clk``, ``sram_clk``
     - ``sram_clk``, ``mgmt_clk``
     - SRAM counter snapshot (``u_regs.sram_agent``, ``u_regs.sram_requester``), with 96 counter bits into ``sram_shadow``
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
     - port reset seen (``u_port_down`` in each SRAM port)
     - two-flop synchronizer, level
     - level arrival
   * - ``core_clk``
     - ``sram_clk``
     - port closed (``u_port_closed``) and ``core_rst`` (``u_core_down``) in each SRAM port
     - two-flop synchronizers, levels
     - level arrival
   * - pin, PLLs, ``mgmt_clk``
     - every domain
     - ``rst_n``, PLL locks and the reset requests of the CONTROL register (``u_clocks.held``) into the domain reset synchronizers
     - reset synchronizer
     - none
   * - ``sram_clk``
     - ``capture_clk``
     - write data, output enables and ``sram_rst`` into the DQ I/O registers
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

Both SRAM ports synchronize ``core_rst`` into ``sram_clk`` alike, so synthesis may keep one of the two ``u_core_down`` copies.

A link counter snapshot gives up after 255 ``mgmt_clk`` cycles when the link half does not answer, because its clock has stopped, and the register copy then keeps its old value.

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
