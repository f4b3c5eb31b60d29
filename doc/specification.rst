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

The design is split into a shell and a core. The shell contains the link, both SRAM ports, the register port and the clocking, and it is the same in both images. The core contains everything that depends on the key width. All shell-to-core signals are in the core clock domain, and every clock crossing is inside the shell.

+------------------------------+------------+---------------------------------------------+
| Unit                         | Module     | Function                                    |
+==============================+============+=============================================+
| Clocking                     | le_clocks  | two PLLs, per-domain resets                 |
+------------------------------+------------+---------------------------------------------+
| Link receive                 | le_link_rx | lanes, alignment, framing, CRC, sequence,   |
|                              |            | receive FIFO                                |
+------------------------------+------------+---------------------------------------------+
| Link transmit                | le_link_tx | reply FIFO, framing, CRC, replay buffer,    |
|                              |            | serializers                                 |
+------------------------------+------------+---------------------------------------------+
| SRAM port (2)                | le_sram_*  | request and return FIFOs, controller        |
+------------------------------+------------+---------------------------------------------+
| Register port                | le_regs    | SPI target, registers, counters             |
+------------------------------+------------+---------------------------------------------+
| Request unpack               | le_unpack  | request slots from received frames          |
+------------------------------+------------+---------------------------------------------+
| Parse and hash lane (2)      | le_hash_\  | CRC-32C of the key, bank and bucket         |
|                              | lane       |                                             |
+------------------------------+------------+---------------------------------------------+
| Bank queues and picker       | le_dispa\  | 16 queues of 16 entries, grant of two       |
|                              | tch        | fetches per cycle                           |
+------------------------------+------------+---------------------------------------------+
| Bank storage and match (16)  | le_bank    | 512 buckets of 288 bits, key compare        |
+------------------------------+------------+---------------------------------------------+
| Result routing               | le_route   | results to the SRAM request queues, grant   |
|                              |            | permission                                  |
+------------------------------+------------+---------------------------------------------+
| Response merge               | le_merge   | SRAM returns to replies, ECC check,         |
|                              |            | counters                                    |
+------------------------------+------------+---------------------------------------------+
| Table update engine          | le_update  | insert, delete, search, read-slot, clear    |
+------------------------------+------------+---------------------------------------------+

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
| unpack                | 2 requests per cycle,      | 132 M/s                 |
|                       | 150 M/s                    |                         |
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

The link clocks follow from the lane rate: 480 Mb/s on a double-data-rate 240 MHz edge clock, geared 4 to 1 into a 120 MHz word clock. The SRAM clock matches the SRAM's 120 MHz access rate. The core clock is the lowest that carries the L2 rate at two fetches per cycle with the margins above. The left side of the device has two edge clocks per bank and only two clock dividers, CLKDIV_L0 and CLKDIV_L1, so the link uses exactly two divided clocks. All 24 receive lanes share one forwarded clock. It enters a PCLK pin in bank 6 and drives edge clock 1 there, and bank 7 takes edge clock 1 through the neighbour bridge. Lane skew is removed per lane by a DELAYF for bit centring and by a word alignment of its own.

Clock crossings
---------------

+-------------+-------------+---------------------------------------+-----------------------------------+
| From        | To          | Contents                              | Method                            |
+=============+=============+=======================================+===================================+
| rx_clk      | core_clk    | pairs of words of accepted request    | block RAM async FIFO              |
|             |             | frames, first-pair flag, epoch        |                                   |
+-------------+-------------+---------------------------------------+-----------------------------------+
| core_clk    | tx_clk      | replies, two per entry, with epoch    | block RAM async FIFO, 512 entries |
+-------------+-------------+---------------------------------------+-----------------------------------+
| core_clk    | sram_clk    | SRAM request pairs, per SRAM          | distributed RAM async FIFO, 32    |
|             |             |                                       | entries                           |
+-------------+-------------+---------------------------------------+-----------------------------------+
| sram_clk    | core_clk    | SRAM returns, per SRAM                | distributed RAM async FIFO        |
+-------------+-------------+---------------------------------------+-----------------------------------+
| rx_clk      | tx_clk      | accepted tags and acknowledgements,   | one async FIFO, in order          |
|             |             | in the order received                 |                                   |
+-------------+-------------+---------------------------------------+-----------------------------------+
| rx_clk      | tx_clk      | receive lock, last good sequence      | two-flop synchronizers, toggle    |
|             |             |                                       | handshake                         |
+-------------+-------------+---------------------------------------+-----------------------------------+
| tx_clk      | rx_clk      | transmit lock and partner state       | two-flop synchronizers            |
+-------------+-------------+---------------------------------------+-----------------------------------+
| spi_sclk    | mgmt_clk    | 48-bit transfers                      | toggle handshake                  |
+-------------+-------------+---------------------------------------+-----------------------------------+
| mgmt_clk    | core_clk    | host commands and responses           | four-phase handshake              |
+-------------+-------------+---------------------------------------+-----------------------------------+
| every       | mgmt_clk    | counters                              | snapshot handshake                |
| domain      |             |                                       |                                   |
+-------------+-------------+---------------------------------------+-----------------------------------+

An async FIFO is reset as a whole. Either side's reset is stretched by eight cycles of its own clock, passed to the other side through a synchronizer, and holds both pointers at zero, so the write side shows full while either side is in reset. A word read in the two cycles before the reset reaches the read side is delivered as usual.

The Gray-coded pointers and the handshake data are timed paths that nextpnr cannot exclude, since it does not honour false paths. Two bounds apply in the routed design. The data of a handshake must arrive within one destination clock period of its request. The arrival times of the bits of one Gray pointer must differ by less than one source clock period minus the synchronizer's setup time, because a later bit of the next count can otherwise be sampled together with an earlier bit of the count before, giving a count two ahead. The skew of every crossing is extracted from the routed timing report and checked against these bounds.

Link
----

Training and lock
~~~~~~~~~~~~~~~~~

While a direction is not locked, its sender repeats the training block of the interface document. The receiver moves each lane's bit slip until a nibble of four ones appears, records the cycle in which it appears, and delays each lane so that all lanes see it in the same cycle. Lock is declared after four consecutive blocks with unchanged alignment and skew. Each training block carries the sender's own receive lock, so a sender leaves training once its receiver has locked and the other end reports lock.

Sequence and replay
~~~~~~~~~~~~~~~~~~~

Both directions carry data frames numbered modulo 256, with at most 16 unacknowledged. A receiver accepts a frame only when its CRC is good and its number is the next expected one, and it reports the last accepted number in the ``ack`` field of every header it sends. Every other frame is discarded whole. The first discard after an accepted frame sets ``nak`` in the next header. A sender resends from the oldest unacknowledged frame on ``nak``, or after 512 word cycles with frames outstanding and no new acknowledgement. The device keeps sent reply frames in a replay buffer of 16 frames, and the host keeps its request frames. A single bad frame in either direction therefore loses nothing, and the outstanding count is exact without credit messages.

A request frame for which the receive FIFO lacks room is discarded like a bad frame. The host then replays it, so the FIFO never drops an accepted request.

Retrain and epochs
~~~~~~~~~~~~~~~~~~

A burst of CRC errors or the loss of lane lock starts a retrain of that direction, and a core reset forces a retrain of both. A retrain advances the link epoch. The transmit side keeps a map of outstanding tags, set when a request frame is accepted and cleared when the reply frame carrying the tag's reply is acknowledged. The map and the link sequence numbers are cleared only at configuration, never by a reset. Accepted tags and acknowledgements cross from the receive side to the transmit side in one ordered FIFO, and the tags acknowledged by a frame are cleared before the tags accepted in the same frame are set, so an acknowledgement never clears a tag that the host has already reused. The host must acknowledge a reply no later than in the frame that reuses its tag. A request frame counts as accepted only once all its tags are in the map.

When a retrain ends, the two ends exchange their last good sequence numbers and every tag still in the map is answered with status error and a zero result. A reply of an older epoch is dropped at the transmit framer, so a result never crosses a retrain. The receive side accepts frames of a new epoch only once no request of an older epoch remains in the core.

Core
----

Unpack and hash
~~~~~~~~~~~~~~~

The unpack stage reads the receive FIFO two words per cycle, five pairs per frame, and hands up to two non-empty request slots per cycle to the two hash lanes, lane 0 holding the older request. A slot with a reserved opcode becomes an entry of kind "bad", which is answered with status error by its bank. Each lane computes the CRC-32C of its key and places the request in its bank's queue. The update engine has its own copy of the hash.

Bank queues
~~~~~~~~~~~

Each of the 16 queues holds 16 entries in distributed RAM and accepts two writes per cycle. An entry holds the key, the tag, the bucket, the epoch, its kind (lookup, bad, read token, write token), an arrival stamp, and a same-bucket flag. The flag is set at enqueue when the entry and the entry before it in the same queue are both lookups of one bucket. Update tokens never set or accept the flag, so they are always fetched alone. The lanes stall while any queue might not take two more entries, which stalls the receive FIFO and, through the outstanding limit, the host.

Dispatch picker
~~~~~~~~~~~~~~~

The window is the head of every queue together with its flagged successor. Each cycle the picker grants up to two fetches to distinct banks, oldest head first, and only when the result path has room for everything the pipeline could still deliver. Ages are a registered 16 x 16 matrix over the heads, updated when a head changes, so no stamp or bucket comparator sits inside the grant loop. A bank can be granted in consecutive cycles.

Bank storage and match
~~~~~~~~~~~~~~~~~~~~~~

Each bank is eight 512 x 36 EBRs, so 512 buckets of 288 bits. A fetch reads the bucket, registers it, and compares it against one or two keys over two pipelined cycles, which is 2 x 4 compares of 60 bits in the L2 image and 2 x 2 of 104 bits in the flow image. A write token writes its way (or, for clear, the whole bucket) in its fetch cycle, using the EBR write enables of that way alone, and takes the bank's fetch slot, so no read of that bank happens in the same cycle.

Result path
~~~~~~~~~~~

Every lookup result becomes one SRAM request item. A hit reads the slot's result word, and a miss or error passes through with its reply. Items go to the SRAM with more room. A write token's result word travels the same pipeline and enters both SRAM request queues in one cycle, at the stage where hits enter. The response merge takes one return per SRAM per cycle, checks the result word's code, and writes up to two replies per cycle into the transmit FIFO.

Table update engine
~~~~~~~~~~~~~~~~~~~

The engine runs one host command at a time. It hashes the key, places a read token in the bank's queue, and decides from the returned bucket. An insert takes the way holding the key, or else the lowest free way, and is rejected when the bucket has neither. It then places a write token, which writes the bucket and carries the result word to both SRAMs. A delete writes only the bucket. A search or read-slot reads the result word through one SRAM. Clear writes every bucket empty.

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
| receive        | discards partial frames and starts a receive retrain; the receive FIFO is     |
|                | emptied as a whole                                                            |
+----------------+-------------------------------------------------------------------------------+
| transmit       | keeps the replies in the transmit FIFO's block RAM but empties the FIFO as a  |
|                | whole, starts a transmit retrain; the tag map and sequence numbers are kept,  |
|                | so every request that loses its reply is answered with status error           |
+----------------+-------------------------------------------------------------------------------+
| SRAM A or B    | stops new commands at that SRAM's request FIFO, lets a started access finish, |
|                | returns reads in flight with status error, and replays every mirrored write   |
|                | that SRAM missed before it serves reads again; meanwhile all reads go to the  |
|                | other SRAM                                                                    |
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
| receive FIFO, unpack, hash               | 110 ns    |
+------------------------------------------+-----------+
| bank queue and picker wait               | 400 ns    |
+------------------------------------------+-----------+
| bucket read and compare                  | 55 ns     |
+------------------------------------------+-----------+
| SRAM crossing, queue, access, capture,   | 240 ns    |
| return                                   |           |
+------------------------------------------+-----------+
| response merge, transmit FIFO            | 75 ns     |
+------------------------------------------+-----------+
| reply frame wait and serialization       | 200 ns    |
+------------------------------------------+-----------+
| total                                    | 1,213 ns  |
+------------------------------------------+-----------+

Only the queue wait depends on the key distribution. The full-length runs measure it.

Resources
---------

The plan's estimate was 48,400 LUTs and 146 EBRs for either image. The figures below are the out-of-context syntheses of each unit (runs ``ooc-bank``, ``ooc-mgmt``) and the first syntheses of the whole top level (run ``synth-r1``). The estimates are neither padded nor cut to.

+--------------------------------+----------------+--------------------+--------------------+
| Unit                           | Estimate       | L2                 | Flow               |
+================================+================+====================+====================+
| bank storage and match, 16     | 16,000 LUTs,   | 9,024 LUTs,        | 8,032 LUTs,        |
|                                | 128 EBRs       | 128 EBRs           | 128 EBRs           |
+--------------------------------+----------------+--------------------+--------------------+
| unpack and two hash lanes      | 1,800 LUTs     | 804                | 1,056              |
+--------------------------------+----------------+--------------------+--------------------+
| result routing and merge       | 3,000 LUTs,    | 2,022, no EBR      | 2,022, no EBR      |
|                                | 4 EBRs         |                    |                    |
+--------------------------------+----------------+--------------------+--------------------+
| table update engine            | 2,000 LUTs,    | 1,371, no EBR      | 1,708, no EBR      |
|                                | 4 EBRs         |                    |                    |
+--------------------------------+----------------+--------------------+--------------------+
| register port and counters     | 1,500 LUTs,    | 1,034, no EBR      | 1,034, no EBR      |
|                                | 2 EBRs         |                    |                    |
+--------------------------------+----------------+--------------------+--------------------+
| whole image, packed logic      | 48,400 LUTs,   | 45,521 cells,      | 50,531 cells,      |
| cells                          | 146 EBRs       | 139 EBRs           | 139 EBRs           |
+--------------------------------+----------------+--------------------+--------------------+

The packed figure counts nextpnr's logic cells, which include both halves of every carry cell and the logic half of every distributed RAM, so it is not directly comparable with the LUT4 counts of the unit rows. The flow image is about 5,000 cells larger than L2, almost all in the wider queue entries. A queue entry holds the key, the tag, the bucket, the epoch, the kind, an arrival stamp and the same-bucket flag, which is 94 bits in the L2 image and 138 bits in the flow image. Sixteen queues of sixteen such entries with two write ports cost about 1,000 distributed RAM cells in L2 and 1,500 in flow, which is why the flow image exceeds the plan's total while L2 stays under it. Both fit the device, whose 83,640 logic cells leave 39 % and 40 % free.

Floorplan
---------

The link shell sits in the left columns beside banks 6 and 7, SRAM A's port under the top edge, and SRAM B's port and the register port at the right edge, each beside its pins. The core fills the rest. The shell is synthesized as its own netlist, once for both images, and stitched under the top level with no optimization across the boundary, so both images contain the same shell cells under the same names. Its placement is taken from a reference run, written as a placement constraint for every shell cell, and applied unchanged to both images, and the placed shell cells and pins of the two images are compared after routing.

Verification
------------

The bit-exact Python model (``model/le_model.py``) covers the hash, bucket fill, rejected inserts, deletes, result words with their code, reply status and the link frames. Its own tests (``model/tests``) take every expected value from the interface document and compute it by an independent method.

The top-level testbench (``tb/``) drives the pins of ``le_top``. It contains a model of the host's link end (24 lanes with per-lane skew and a host clock offset, training, back-to-back frames, sequence numbers, go-back-N replay, CRC errors in both directions, tags from a last-in first-out free list, at most 144 outstanding), two SRAM models that check setup and hold at the pins and return unknown data outside the valid window, and an SPI host. The table is loaded through a simulation backdoor into the bucket RAMs and both SRAM models. The testbench logs every reply and command, and ``model/check.py`` compares the log with the model. A lookup racing a command may see any table version that could have been current between its send and its reply, while commands have exact outcomes because they run one at a time.

A scenario's full table is as many distinct random keys as the image has slots, offered in order. A bucket receives a binomial number of them with mean 4 (L2) or 2 (flow), so the expected number loaded is 8,192 times the mean of the smaller of that number and the ways. This is 26,367 keys (80.5 %) for L2 and 11,950 keys (72.9 %) for flow. The remainder are rejected inserts.

The protocol models and what they leave out are described in the protocol models document. Each of their counterexamples is a testbench case listed in the design review.
