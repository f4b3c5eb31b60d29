Design review
=============

The plan was reviewed against the requirements by working concrete cases through it and recomputing its budgets. Each row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it. A row reads "not yet covered" until that test or run exists and passes.

R1 to R12 come from the first review of the plan. R13 to R17 come from a second review, which read the plan and the requirements without running anything.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One idle word after every 10-word L2 frame gives exactly 120.0 M/s, and a host clock 50 ppm slow gives 119.994 M/s.
     - serious
     - Frames run back to back under load and are found by header sync and CRC. Idle frames are sent only when nothing else is.
     - not yet covered (full-rate run with the host clock 100 ppm slow)
   * - R2
     - Three divided edge clocks on the left side, which has only CLKDIV_L0 and CLKDIV_L1.
     - serious
     - One forwarded receive clock on edge clock 1 for all 24 lanes, bridged to bank 7, per-lane delay and word alignment. Transmit on edge clock 0.
     - not yet covered (place and route of the full top level)
   * - R3
     - Top and bottom banks offer 99 pins at 3.3 V for two SRAMs that need 116.
     - serious
     - SRAM B on the right side at 3.3 V, the whole link on the left side at 2.5 V.
     - not yet covered (pin plan check against the package database, and placement)
   * - R4
     - Under a hot key a write token paired with a lookup reads and writes one bucket in one cycle, or a lookup compares against a stale register.
     - serious
     - Tokens never set or accept the same-bucket flag.
     - not yet covered (hot-key run at 120 M/s with updates of that key)
   * - R5
     - A write token's SRAM write entered the SRAM queues at its fetch and overtook lookups fetched before it.
     - moderate
     - The mirrored write travels the hit pipeline and enters both queues at the hits' stage. A delete writes only the bucket.
     - not yet covered (bank pipeline model; delete and re-insert of one slot under lookups)
   * - R6
     - One bad reply frame lost 22 replies. A hit held through a transmit retrain went out after the host could reuse its tag.
     - serious
     - Sequence numbers with go-back-N replay in both directions, the epoch checked at the framer, error replies for every outstanding tag after a retrain.
     - not yet covered (link model; single bad reply frame, single bad request frame, transmit retrain under traffic)
   * - R7
     - Frame-counted credits leaked when a request frame was lost between two header updates.
     - serious
     - Per-frame sequence numbers with go-back-N, so counts are exact.
     - not yet covered (long run with random CRC errors in both directions)
   * - R8
     - A core reset dropped queued requests without a reply.
     - serious
     - The outstanding-tag map in the transmit domain answers every dropped request with status error after the forced retrain.
     - not yet covered (core reset alone in mid-traffic, request in the first cycle after it)
   * - R9
     - An SRAM reset between the two halves of a mirrored write left the mirrors different, and an all-zero word passed a plain SEC-DED check.
     - serious
     - A started access finishes, missed mirrored writes are replayed before that SRAM serves reads, and the check bits cover the slot address and are inverted.
     - not yet covered (SRAM reset alone during an update burst, then both SRAMs compared)
   * - R10
     - A command shifted in over SPI during a register port reset was lost or replayed with cleared operands.
     - serious
     - Transfers during reset return not-ready, every transfer returns a ready bit and the command sequence, and a command runs only if its operands were written after the last reset.
     - not yet covered (register port reset in mid-command, transfer in the first cycle after it)
   * - R11
     - A 131-bit flow queue entry costs about 658 LUTs per queue, about 10,500 for 16 queues against 7,200 estimated.
     - moderate
     - None to the design. The specification derives the queue cost per image and synthesis reports it.
     - not yet covered (synthesis of both images with per-unit figures)
   * - R12
     - Two hot keys in different buckets of one bank need 1.6 fetches per cycle from a bank that serves one.
     - moderate
     - The specification states the per-bank limit of 150 M/s on one bucket and 75 M/s over distinct buckets.
     - not yet covered (two-key run at the limit and beyond it)
   * - R13
     - A core reset between a write token's bucket write and its SRAM write leaves the new key pointing at the old key's result word, whose check bits are correct for the slot.
     - serious
     - The pending mirrored write is held in registers that the core reset does not clear and is replayed to both SRAMs before any lookup is granted.
     - not yet covered (bank pipeline model; core reset during an insert)
   * - R14
     - A transmit reset clears the outstanding-tag map, so requests in the core, in the transmit FIFO and in unacknowledged frames are never answered.
     - serious
     - The map and the link sequence numbers are cleared only at configuration. A request frame counts as accepted only once all its tags are in the map.
     - not yet covered (link model; transmit reset alone in mid-traffic)
   * - R15
     - A Gray pointer whose bits arrive 10 ns apart within a one-period limit is sampled as a count two ahead.
     - serious
     - The arrival skew between the bits of each Gray pointer is bounded by one source clock period with margin, checked in the routed delays.
     - not yet covered (routed skew check of every crossing)
   * - R16
     - With 192 requests outstanding, two hot keys in one bank give 192 / 75 M/s = 2.56 us per request.
     - serious
     - The outstanding limit is 144, which bounds a saturated bank to 1.92 us by Little's law.
     - not yet covered (two-key run at 144 outstanding)
   * - R17
     - A late acknowledgement crossing on a separate path clears the map bit of a tag that the host has already reused.
     - serious
     - Accepted tags and acknowledgements cross in one ordered FIFO, acknowledged tags are cleared before the same frame's tags are set, and the host acknowledges a reply no later than the frame that reuses its tag.
     - not yet covered (link model; testbench host with a last-in first-out tag list)
