Interface
=========

The lookup engine is seen by the network processor through three interfaces: the request and reply link, the SPI register port and the board's two result SRAMs. This document gives what is visible at the pins and registers, fully enough to build a host model or testbench from it. Internal structure is in the specification.

Both images have the same pins, the same link framing and the same register map. They differ in the key carried by a request and in the number of table slots.

+-----------+----------------------------+---------+--------------+-------------+
| Image     | Key                        | Key     | Slots        | Ways per    |
|           |                            | bits    |              | bucket      |
+===========+============================+=========+==============+=============+
| L2        | MAC address and VLAN ID    | 60      | 32,768       | 4           |
+-----------+----------------------------+---------+--------------+-------------+
| Flow      | IPv4 5-tuple               | 104     | 16,384       | 2           |
+-----------+----------------------------+---------+--------------+-------------+

Keys
----

An L2 key is ``{mac[47:0], vlan[11:0]}``, so the MAC address sits in key bits 59 to 12. A flow key is ``{src_ip[31:0], dst_ip[31:0], src_port[15:0], dst_port[15:0], protocol[7:0]}``, with the source address in key bits 103 to 72. Every bit pattern is a legal key.

Hash
----

The hash is the standard CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected input and output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, check value 0xE3069283 for the ASCII string ``123456789``). It is computed over the key as a byte string, most significant byte first. An L2 key is first zero-extended to 64 bits, so it is 8 bytes long. A flow key is 13 bytes long.

Bits 3 to 0 of the hash select the bank and bits 12 to 4 the bucket within the bank. The slot index of way ``w`` is ``{bank, bucket, w}``, 15 bits for L2 and 14 bits for flow, and it is also the SRAM word address.

Table
-----

A bucket is 288 bits wide. Way ``w`` occupies bits ``72w+71`` to ``72w`` in the L2 image and ``144w+143`` to ``144w`` in the flow image.

+----------------+----------------+----------------+-----------------------------------+
| Field          | L2 bits        | Flow bits      | Meaning                           |
+================+================+================+===================================+
| valid          | 71             | 143            | the way holds an entry            |
+----------------+----------------+----------------+-----------------------------------+
| spare          | 70:61          | 142:105        | written as zero                   |
+----------------+----------------+----------------+-----------------------------------+
| parity         | 60             | 104            | even parity over valid, key and   |
|                |                |                | parity                            |
+----------------+----------------+----------------+-----------------------------------+
| key            | 59:0           | 103:0          | the stored key                    |
+----------------+----------------+----------------+-----------------------------------+

An empty way is all zero, which has correct parity. A lookup compares its key with every valid way of its bucket. A hit returns the result of the matching way. Because an insert of a key already present rewrites its own way, at most one way of a bucket matches. A bucket in which any way fails its parity check answers every lookup with status error.

An insert takes the way that already holds the key, or else the lowest-numbered free way. An insert into a bucket with no free way and no matching way is rejected, and the table is left unchanged. Insert, delete and search choose a way by the stored valid bits and keys alone, without a parity check. Spare bits are covered neither by parity nor by the key compare.

Result word
-----------

Each slot has one 36-bit word in each of the two SRAMs, at SRAM address ``{3'b000, slot}``. The two SRAMs hold the same contents.

+---------+-------------+-----------------------------------------------+
| Bits    | Field       | Meaning                                       |
+=========+=============+===============================================+
| 35:28   | check       | inverted SEC-DED check bits                   |
+---------+-------------+-----------------------------------------------+
| 27:0    | result      | the entry's result                            |
+---------+-------------+-----------------------------------------------+

The code covers 43 data bits, ``{slot[14:0], result[27:0]}``. Check bit ``j`` is the XOR of the data bits whose column has bit ``j`` set, and every column has weight 3. Slot bits 0 to 14 take the first 15 weight-3 bytes in increasing order (0x07 to 0x2A), none of which sets bit 7 or 6. Result bits 0 to 27 take, in increasing order, the first 28 weight-3 bytes with exactly one of bits 7 and 6 set (0x43 to 0x70, then 0x83 to 0xA4). The stored check bits are the bitwise inverse of the computed ones.

Because 15 result columns set bit 6 and 13 set bit 7, the syndrome of both the all-zero and the all-one word has bits 7 and 6 set at every slot address, which matches no column and no single check bit. Both words are therefore uncorrectable. The plain choice of the first 43 weight-3 bytes would make the all-zero word a codeword at 256 slot addresses. ``model/ecc.py`` proves the property over all 32,768 slot addresses and generates ``rtl/core/le_ecc_pkg.sv``. An SRAM word with no entry holds the codeword of result 0 for its own address.

On a read the syndrome is the computed check bits XOR the inverse of the stored ones. A zero syndrome is a good word. A syndrome equal to the column of a result bit is a single-bit error in that bit, which is corrected and counted. A syndrome of weight one is an error in a check bit, so the result is used as read and the error counted. Any other syndrome, including the column of a slot bit, is uncorrectable and gives status error with a zero result.

Link
----

The link is source-synchronous LVDS. The host sends requests on 24 data lanes with a forwarded clock, and the device sends replies on 12 data lanes with a forwarded clock. Each lane runs at 480 Mb/s with a 240 MHz double-data-rate clock. Every lane carries 4 bits per 120 MHz word cycle, so a receive word is 96 bits and a transmit word is 48 bits.

Word bits ``4L+3`` to ``4L`` are carried by lane ``L`` in one word cycle, bit ``4L+3`` first. Lane skew up to two word cycles is removed by the receiver. The device forwards its transmit clock edge-aligned with the data, so the host samples each bit half a bit time (1.04 ns) after a clock edge.

Board and host timing
~~~~~~~~~~~~~~~~~~~~~

The receiver centres each request lane on its own and lines up whole bits and words, so the request lanes need no trace matching for timing. The lanes and the forwarded clock may differ at the device's pins by the two word cycles (16.6 ns) that the receiver removes, host and board together. The receiver cannot remove the transition zone of each lane against the forwarded clock: the host's transmit jitter and skew variation, the clock's jitter that the lane does not share, intersymbol interference, crosstalk and any drift of the lane-to-clock delay since the last retrain. Measured at the device's pins, each lane's eye must stay open for at least 1.44 ns of its 2.083 ns bit.

Every reply lane changes within 0.16 ns of each edge of the reply clock at the device's pins. The board must match each reply lane to the reply clock within 0.1 ns. The host samples every reply lane half a bit (1.04 ns) after each clock edge, for example on its clock delayed by 90 degrees of 240 MHz, and its setup and its hold must each fit in the 0.78 ns left on either side.

Training
~~~~~~~~

While a direction is not locked its sender repeats a training block of 10 word cycles. On every lane the block carries the nibbles below, in time order. ``S`` is the sender's own receiver lock, so each end learns whether the other end has locked.

+---------+-------+-------+-------+--------+------------------+
| Cycle   | 0     | 1     | 2     | 3      | 4 to 9           |
+=========+=======+=======+=======+========+==================+
| Nibble  | 1111  | 0000  | 0000  | 000S   | 0000             |
+---------+-------+-------+-------+--------+------------------+

The run of four ones appears inside one nibble only at the right bit alignment, which sets each lane's bit slip. The cycle in which it appears on each lane sets that lane's deskew delay. A receiver declares lock when every lane has held the same alignment and skew for four consecutive blocks. A sender leaves training and starts sending frames at the end of a block, once its own receiver is locked, it has received ``S`` = 1 from the other end and its last two blocks have both carried ``S`` = 1. Otherwise a lock that comes after the ``S`` nibble of a block could start frames before the other end has seen ``S`` = 1, and that end would stay in training.

Frames
~~~~~~

After training both directions send frames back to back. A data frame is 960 bits, which is 10 receive words or 20 transmit words. An idle frame is 96 bits, one receive word or two transmit words, and is sent only when there is nothing else to send. Frame bit 959 (bit 95 of an idle frame) is the most significant bit of the first word.

+------------------+-------------------+------------------------------------------+
| Frame            | Bits              | Content                                  |
+==================+===================+==========================================+
| any              | top 32 bits       | header                                   |
+------------------+-------------------+------------------------------------------+
| L2 request       | 927:48            | 11 request slots of 80 bits, slot 0      |
|                  |                   | first                                    |
+------------------+-------------------+------------------------------------------+
| flow request     | 927:32            | 7 request slots of 128 bits, slot 0      |
|                  |                   | first                                    |
+------------------+-------------------+------------------------------------------+
| reply            | 927:48            | 22 reply slots of 40 bits, slot 0 first  |
+------------------+-------------------+------------------------------------------+
| idle             | 63:32             | zero                                     |
+------------------+-------------------+------------------------------------------+
| L2 request,      | 47:32             | zero                                     |
| reply            |                   |                                          |
+------------------+-------------------+------------------------------------------+
| any              | 31:0              | CRC-32                                   |
+------------------+-------------------+------------------------------------------+

The header is the same in both directions.

+---------+--------+--------------------------------------------------------------+
| Bits    | Field  | Meaning                                                      |
+=========+========+==============================================================+
| 31:24   | sync   | 0xD5 for a data frame, 0x6B for an idle frame                |
+---------+--------+--------------------------------------------------------------+
| 23:16   | seq    | data frame sequence number; in an idle frame, the number the |
|         |        | next data frame will carry                                   |
+---------+--------+--------------------------------------------------------------+
| 15:8    | ack    | sequence number of the last data frame received in order in  |
|         |        | the other direction                                          |
+---------+--------+--------------------------------------------------------------+
| 7:5     | gap    | in a request header with ``nak`` set, the number of missing  |
|         |        | reply frames named, minus one; zero otherwise, and zero in   |
|         |        | every reply header                                           |
+---------+--------+--------------------------------------------------------------+
| 4       | nak    | in a reply header, a request frame was discarded since the   |
|         |        | last one accepted; in a request header, a reply gap is open  |
+---------+--------+--------------------------------------------------------------+
| 3:0     | epoch  | link epoch                                                   |
+---------+--------+--------------------------------------------------------------+

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final XOR (check value 0x0376E6E7 for ``123456789``). It covers frame bits 959 to 32 of a data frame and bits 95 to 32 of an idle frame, most significant first. Fields shown as zero are sent as zero and ignored by the receiver, and the receiver also ignores ``gap`` when ``nak`` is clear.

Request slot
~~~~~~~~~~~~

+-------------+-------------+---------+------------------------------------------+
| L2 bits     | Flow bits   | Field   | Meaning                                  |
+=============+=============+=========+==========================================+
| 79:70       | 127:118     | tag     | returned in the reply                    |
+-------------+-------------+---------+------------------------------------------+
| 69:68       | 117:116     | opcode  | 00 empty slot, 01 lookup, 10 and 11      |
|             |             |         | reserved                                 |
+-------------+-------------+---------+------------------------------------------+
| 67:60       | 115:104     |         | zero                                     |
+-------------+-------------+---------+------------------------------------------+
| 59:0        | 103:0       | key     |                                          |
+-------------+-------------+---------+------------------------------------------+

An empty slot gets no reply. A reserved opcode gets a reply with status error.

Reply slot
~~~~~~~~~~

+---------+---------+-------------------------------------------------------------+
| Bits    | Field   | Meaning                                                     |
+=========+=========+=============================================================+
| 39:30   | tag     | the request's tag                                           |
+---------+---------+-------------------------------------------------------------+
| 29:28   | status  | 00 empty slot, 01 miss, 10 hit, 11 error                    |
+---------+---------+-------------------------------------------------------------+
| 27:0    | result  | the result on a hit, zero otherwise                         |
+---------+---------+-------------------------------------------------------------+

Sequence and replay
~~~~~~~~~~~~~~~~~~~

Sequence numbers count data frames modulo 256. They start at zero at configuration and run on across every retrain and reset, so a frame resent after a retrain keeps its number. Until a direction has accepted its first data frame, the ``ack`` field carries 255, the number before the first. Each end sends in ``ack`` the number of the last data frame it has received in order. A sender that starts training abandons the frame it is sending, and the receiver discards the cut frame like a bad one. A sender keeps every data frame it has sent until a received ``ack`` covers it, and at most 16 data frames are unacknowledged at a time in each direction. Either end resends every unacknowledged frame from the oldest when 512 of its word cycles pass with frames outstanding and no new acknowledgement.

Request frames
~~~~~~~~~~~~~~

The device accepts a request frame only when its CRC is good and its sequence number is the next expected one. It discards any other request frame whole, and it also discards a request frame for which its receive buffer has no room. From the first discard after an accepted frame it sets ``nak`` in every header it sends, idle frames included, until it accepts a frame again. It sets no ``nak`` for a duplicate, a request frame with a good CRC whose number is 1 to 16 behind the expected one, because every frame it repeats has been accepted.

The host must resend from its oldest unacknowledged request frame when it receives ``nak``, once for each value of ``ack`` and epoch that arrives with ``nak`` set. It applies the header's ``ack`` first, so the resend starts at the frame after it. A header that repeats the ``nak`` of an ``ack`` and epoch already taken is ignored.

Reply frames
~~~~~~~~~~~~

The host takes a good reply frame of the current epoch whose number is the expected one, and also one whose number lies 1 to 15 ahead of it, whose replies it uses at once. It records which numbers it holds ahead of the expected one and moves its ``ack`` over them once the frames before them have arrived. A reply frame 1 to 16 behind the expected number, or one already held, is a repeat and is ignored.

A reply gap is open while the host holds frames ahead of the expected one, or from a discarded reply frame (a bad CRC, or a number outside the range above) until a newer frame arrives or an idle frame arrives whose ``seq`` is the expected number with nothing held. With nothing held, an idle frame whose ``seq`` lies 1 to 15 ahead of the expected number also opens the gap, which then names the expected frame. An idle frame carries the device's send pointer, so every data frame numbered below it has left before it, and the expected frame was lost. Without this rule, when the two newest frames sent are lost, the repair of the first arrives in order and closes the gap, and the second waits for the device's replay timeout. While a gap is open, the host must set ``nak`` in every request header it sends, with ``gap`` naming the missing frames from the one after its ``ack`` up to the first frame held. The run is the expected frame alone when nothing is held, and it is at most 8 frames, so ``gap`` is its length minus one. Missing frames beyond the first frame held are named once the frames before them have arrived.

On ``nak`` the device resends the frames named, back to back and ahead of new frames, and it sends each repaired frame a second time straight after it, unless the next frame named is due. The host takes whichever copy arrives first and ignores the other as a repeat. If the last repair or copy started at most 64 of the device's word cycles (533 ns) before it applies the ``nak``, it skips the named frames up to the last one it repaired, because the headers that crossed those repairs name them too. A frame whose repair and copy are both lost is therefore resent at the first ``nak`` after those 64 cycles. A later ``ack`` that covers part of the named frames cancels only those. The device's ``nak`` is never a repair request, and the host never resends request frames selectively.

Retrain
~~~~~~~

The device retrains after a burst of bad frames, a loss of lane alignment or a reset of its receive, transmit or core logic, and it then takes both directions into training, so the host sees training blocks with ``S`` = 0 and must train its own direction too. The host must drop its receive lock and train again after a burst of bad reply frames, which is 4 frames with a bad CRC, data or idle, among 16 consecutive frames counted from the first bad one. Its count starts afresh with the first frame after every lock, as the device's does for request frames, so bad frames that outlast a retrain can start another. The device advances the ``epoch`` field at every retrain. The host must copy the epoch of the last reply frame it received with a good CRC, idle frames included, into every header it sends, and it must resend from its oldest unacknowledged frame when that epoch changes. The device discards request frames of another epoch. When the epoch changes, the host forgets the reply frame numbers it holds ahead of a gap and closes the gap, because the device numbers its reply frames on from the host's acknowledgement and sends the frames after it with new contents.

Every request whose frame the device had accepted before a retrain gets one reply that the host keeps. It is the request's result if its reply frame reached the host before the retrain, and otherwise status error with a zero result. The host knows that a frame was accepted once the frame's acknowledgement has arrived. A frame that the device had not accepted is resent after the retrain and its requests are answered normally. A request whose frame's acknowledgement had not arrived may therefore get either its result or status error. A request answered in a frame that the host held ahead of a gap is answered again with status error after the retrain, unless the host's ``ack`` covered that frame before the retrain. The host must discard that second reply.

Outstanding requests
~~~~~~~~~~~~~~~~~~~~

The host must have at most 144 requests outstanding, counted from the request's frame being sent to its reply being received. Tags of outstanding requests must be distinct. A tag whose reply arrived in a frame held ahead of a gap may be used again only once the host's ``ack`` covers that frame, and the host must acknowledge a reply no later than in the frame that reuses its tag. Replies can leave in any order. Every request in an accepted frame gets exactly one reply, apart from the second error reply above.

Register port
-------------

The register port is an SPI target in mode 0 (clock idle low, data sampled on the rising edge), most significant bit first, with SCLK up to 50 MHz. Every transfer is exactly 48 bits while CS# is low.

+---------+-------------------------------------------------------------------+
| MOSI    | Meaning                                                           |
| bits    |                                                                   |
+=========+===================================================================+
| 47      | 1 for a write, 0 for a read                                       |
+---------+-------------------------------------------------------------------+
| 46:40   | register address                                                  |
+---------+-------------------------------------------------------------------+
| 39:32   | zero                                                              |
+---------+-------------------------------------------------------------------+
| 31:0    | write data, ignored for a read                                    |
+---------+-------------------------------------------------------------------+

+---------+-------------------------------------------------------------------+
| MISO    | Meaning                                                           |
| bits    |                                                                   |
+=========+===================================================================+
| 47      | ready: the register port is out of reset and took the previous    |
|         | transfer                                                          |
+---------+-------------------------------------------------------------------+
| 46      | busy: a table command is running                                  |
+---------+-------------------------------------------------------------------+
| 45:40   | zero                                                              |
+---------+-------------------------------------------------------------------+
| 39:32   | command sequence: table commands completed, modulo 256            |
+---------+-------------------------------------------------------------------+
| 31:0    | data of the register named by the previous read transfer          |
+---------+-------------------------------------------------------------------+

A read therefore takes two transfers, and the second one can itself be a read or a write. A transfer of any other length is ignored. A CS# low time with no rising SCLK edge is no transfer, so the ready bit of the next transfer still refers to the transfer before it. CS# must stay high for at least 200 ns between transfers.

The ready bit of a transfer is 1 only if the register port is out of reset and took the previous transfer. A transfer is taken only if the register port was out of reset from its first SCLK edge to its last, so a transfer shifted in during a reset is never taken, even when it ends after the reset, and the first transfer after a reset reports ready 0. The busy bit and command sequence of a transfer are those at the time the previous transfer was taken. After a write, the data field repeats the data returned before it.

Register port timing
~~~~~~~~~~~~~~~~~~~~

The device samples MOSI on the rising SCLK edge, and the host changes MOSI and CS# after a falling edge. MISO changes on the rising edge at which the host samples the bit before it, not on the falling edge, so each bit has a whole SCLK period for the round trip through the pins and the board. A mode 0 host that samples on the rising edge takes every bit as usual, because the next bit reaches it long after that edge. The ready bit is formed from levels that settle while CS# is high, and it holds until the first rising edge.

+--------------------------------------------------+-----------------------------------------+
| Parameter                                        | Requirement                             |
+==================================================+=========================================+
| SCLK period                                      | 20 ns or more                           |
+--------------------------------------------------+-----------------------------------------+
| CS# falling to the first rising SCLK edge        | 10 ns or more                           |
+--------------------------------------------------+-----------------------------------------+
| last rising SCLK edge to CS# rising              | 10 ns or more                           |
+--------------------------------------------------+-----------------------------------------+
| MOSI and CS# after the host's falling SCLK edge  | 1.0 ns or less                          |
+--------------------------------------------------+-----------------------------------------+
| MISO change after the host's rising clock edge   | 11.56 to 17.44 ns                       |
+--------------------------------------------------+-----------------------------------------+
| host sampling point                              | 1.06 ns before to 11.06 ns after the    |
|                                                  | rising edge that follows the bit's      |
|                                                  | launch                                  |
+--------------------------------------------------+-----------------------------------------+

The last two rows hold for the board and host figures of the specification's register port budget: traces of 0.8 ns, SCLK leaving the host within 1.0 ns of its own clock edge, and a host that needs MISO 1.5 ns before and 0.5 ns after its sampling point. A host that samples on its rising edge is 1.06 ns inside the window. The top-level testbench's host samples at the earliest point of the window and fails if MISO can change inside its setup and hold.

Registers
~~~~~~~~~

+---------+---------------+--------+------------------------------------------------+
| Address | Name          | Access | Contents                                       |
+=========+===============+========+================================================+
| 0x00    | ID            | R      | 0x4C45_0000, plus 1 for the flow image         |
+---------+---------------+--------+------------------------------------------------+
| 0x01    | STATUS        | R      | bit 0 core out of reset, 1 receive locked,     |
|         |               |        | 2 transmit locked, 3 PLL S locked, 4 PLL T     |
|         |               |        | locked                                         |
+---------+---------------+--------+------------------------------------------------+
| 0x02    | CONTROL       | W      | a 1 in bit 0, 1, 2, 3 or 4 resets the receive, |
|         |               |        | transmit, core, SRAM A or SRAM B domain alone, |
|         |               |        | holding its reset for 16 mgmt_clk cycles (320  |
|         |               |        | ns); reads as zero                             |
+---------+---------------+--------+------------------------------------------------+
| 0x04    | KEY0          | RW     | key bits 31:0                                  |
+---------+---------------+--------+------------------------------------------------+
| 0x05    | KEY1          | RW     | key bits 63:32                                 |
+---------+---------------+--------+------------------------------------------------+
| 0x06    | KEY2          | RW     | key bits 95:64                                 |
+---------+---------------+--------+------------------------------------------------+
| 0x07    | KEY3          | RW     | key bits 103:96 in bits 7:0                    |
+---------+---------------+--------+------------------------------------------------+
| 0x08    | RESULT        | RW     | result in bits 27:0                            |
+---------+---------------+--------+------------------------------------------------+
| 0x09    | SLOT          | RW     | slot index in bits 14:0                        |
+---------+---------------+--------+------------------------------------------------+
| 0x0A    | COMMAND       | W      | table command in bits 3:0                      |
+---------+---------------+--------+------------------------------------------------+
| 0x0B    | CMD_STATUS    | R      | bit 31 busy, bits 15:8 command sequence, bit 4 |
|         |               |        | entry valid, bits 3:0 return code              |
+---------+---------------+--------+------------------------------------------------+
| 0x0C    | RSP_SLOT      | R      | slot of the last command in bits 14:0          |
+---------+---------------+--------+------------------------------------------------+
| 0x0D    | RSP_KEY0      | R      | key bits 31:0 of the last command's entry      |
+---------+---------------+--------+------------------------------------------------+
| 0x0E    | RSP_KEY1      | R      | key bits 63:32                                 |
+---------+---------------+--------+------------------------------------------------+
| 0x0F    | RSP_KEY2      | R      | key bits 95:64                                 |
+---------+---------------+--------+------------------------------------------------+
| 0x10    | RSP_KEY3      | R      | key bits 103:96 in bits 7:0                    |
+---------+---------------+--------+------------------------------------------------+
| 0x11    | RSP_RESULT    | R      | result of the last command's entry             |
+---------+---------------+--------+------------------------------------------------+
| 0x1F    | SNAPSHOT      | W      | any write copies every counter at once         |
+---------+---------------+--------+------------------------------------------------+
| 0x20 to | counters      | R      | see below, 32 bits each, wrapping              |
| 0x3A    |               |        |                                                |
+---------+---------------+--------+------------------------------------------------+

Unlisted addresses read as zero and ignore writes, and so do the bits outside a register's field. KEY1 holds all 32 bits in both images, although the L2 image's commands use key bits 59:0 alone.

The lock bits (STATUS bits 1 and 2) are low while their link half is in reset. The receive lock is held on the request clock, so while that clock is stopped it keeps the value it had when the clock stopped, normally high. A board reset or a CONTROL receive reset clears it, two or three cycles later through the status synchronizer.

Table commands
~~~~~~~~~~~~~~

A command is started by writing COMMAND after its operands. Only one command runs at a time, and a COMMAND write while busy is ignored and does not advance the command sequence.

+------+-------------+-------------------+------------------------------------------------+
| Code | Command     | Operands          | Outcome                                        |
+======+=============+===================+================================================+
| 1    | INSERT      | KEY, RESULT       | adds the key or rewrites its result; return    |
|      |             |                   | code 0 with its slot, or 1 if the bucket is    |
|      |             |                   | full                                           |
+------+-------------+-------------------+------------------------------------------------+
| 2    | DELETE      | KEY               | removes the key; code 0 with its former slot,  |
|      |             |                   | or 2 if absent                                 |
+------+-------------+-------------------+------------------------------------------------+
| 3    | SEARCH      | KEY               | code 0 with slot, key and result, or 2 if      |
|      |             |                   | absent, or 3 on an uncorrectable result word   |
+------+-------------+-------------------+------------------------------------------------+
| 4    | READ_SLOT   | SLOT              | entry valid bit, key and result of the slot,   |
|      |             |                   | or 3 on an uncorrectable result word           |
+------+-------------+-------------------+------------------------------------------------+
| 5    | CLEAR       | none              | empties every bucket                           |
+------+-------------+-------------------+------------------------------------------------+
| 6 to | reserved    | none              | return code 4, or 5 while the core is in reset |
| 15   |             |                   |                                                |
+------+-------------+-------------------+------------------------------------------------+

Code 0 completes at once with return code 4. The reserved codes go to the core like any command, so they make the port busy until the core answers, and they change nothing. A command runs only if every operand register it uses was written after the register port's last reset, and otherwise completes with return code 4. INSERT needs RESULT and the key registers of the image (KEY0 and KEY1 for L2, KEY0 to KEY3 for flow). DELETE and SEARCH need the same key registers, READ_SLOT needs SLOT, and CLEAR needs none. A READ_SLOT of a slot outside the image completes with return code 4.

The RSP registers and the entry valid bit of CMD_STATUS show the entry of the last command. After an INSERT they hold the entry with valid 1, and after a DELETE the deleted key with valid 0 and result zero. A SEARCH of an absent key gives code 2 with its key and valid 0. A READ_SLOT of an empty way completes with code 0, valid 0, and key and result zero. A register port reset clears the operand and RSP registers and restarts the command sequence at zero.

CLEAR writes the 8,192 buckets one at a time and takes 1.53 ms, and each bucket stops the lanes for a core cycle. Lookups during a CLEAR are not bounded by 2 us. In the L2 image at 20 M/s the replies took 2.2 to 3.1 us while it ran, and of 120 M/s offered about 105 M/s were carried, the rest waiting in the host until the backlog drained at 132 M/s, about 2 ms after the CLEAR. The flow image kept 75 M/s within 1.1 us (run ``clear-traffic``). Traffic should therefore stop for a CLEAR.

Return code 5 means that the command was aborted because the core was reset while it ran, or refused because the core was in reset. The table may or may not have been changed. A register port reset does not stop a command that is already running. Its answer is lost, and a later command starts only after it has finished.

Counters
~~~~~~~~

A receive, transmit or core reset restarts the counters of its own domain at zero, and an SRAM reset restarts none. A register port reset restarts the SRAM access counters (0x38 to 0x3A), and every counter then reads as zero until the next SNAPSHOT. Request frames out of sequence (0x32) include frames of another epoch than the device's and frames held back after a retrain while the core still answers requests of the earlier epoch. Receive retrains count every loss of the receive lock once gained, and transmit retrains every stop of the transmit side's framing. A SNAPSHOT taken while the core is in reset reads the core counters as zero. The SRAM writes counter counts every write made on either SRAM, so a mirrored write counts twice.

+---------+----------------------------------+---------+----------------------------------+
| Address | Counter                          | Address | Counter                          |
+=========+==================================+=========+==================================+
| 0x20    | lookups (opcode 01)              | 0x30    | request frames accepted          |
+---------+----------------------------------+---------+----------------------------------+
| 0x21    | hits                             | 0x31    | request frames with bad CRC      |
+---------+----------------------------------+---------+----------------------------------+
| 0x22    | misses                           | 0x32    | request frames out of sequence   |
+---------+----------------------------------+---------+----------------------------------+
| 0x23    | error replies                    | 0x33    | request frames without buffer    |
|         |                                  |         | room                             |
+---------+----------------------------------+---------+----------------------------------+
| 0x24    | corrected result words           | 0x34    | reply frames sent                |
+---------+----------------------------------+---------+----------------------------------+
| 0x25    | uncorrectable result words       | 0x35    | reply frames resent              |
+---------+----------------------------------+---------+----------------------------------+
| 0x26    | inserts                          | 0x36    | receive retrains                 |
+---------+----------------------------------+---------+----------------------------------+
| 0x27    | rejected inserts                 | 0x37    | transmit retrains                |
+---------+----------------------------------+---------+----------------------------------+
| 0x28    | deletes                          | 0x38    | SRAM A reads                     |
+---------+----------------------------------+---------+----------------------------------+
| 0x29    | cycles with the lanes stalled    | 0x39    | SRAM B reads                     |
+---------+----------------------------------+---------+----------------------------------+
| 0x2A to | reserved, read as zero           | 0x3A    | SRAM writes                      |
| 0x2F    |                                  |         |                                  |
+---------+----------------------------------+---------+----------------------------------+

SRAMs
-----

Each SRAM is a 36-bit pipelined synchronous SRAM with no bus turnaround cycles. Address, CE#, WE# and ADV/LD# are sampled on a rising clock edge, write data is taken two edges after its address and read data is driven two edges after its address. Byte writes, OE#, ZZ and CEN# are tied on the board. Address lines 17 to 15 are driven low.
