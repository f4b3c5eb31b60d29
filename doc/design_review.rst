Design review
=============

The plan was reviewed against the requirements by working concrete cases through it and recomputing its budgets. Each row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it. A row reads "not yet covered" until that test or run exists and passes.

R1 to R12 come from the first review of the plan. R13 to R17 come from a second review, which read the plan and the requirements without running anything. R18 and R19 come from a third review by reading, of the grant loop placement and of the changes listed at the end of this document. R20 to R23 come from a fourth review, of the changes after the dispatch's head blocks, which read the RTL and ran directed tests where a case was in doubt. R24 comes from a review of the bank queues and the grant block's head stores, described at the end of this document. R34 comes from a review of the transmit fabric, the outstanding-tag map and the note queue's crossing (run ``review-tx``). R39 to R43 come from a review of the shell lock's placement and comparison scripts, which ran the comparison on planted differences and on the routes of run ``pnr-r16``. R44 to R48 are faults found in release 1.0 with a stopped request clock, resets after traffic and chosen double faults, and by reading the full-size and reset targets. R49 and R50 are faults found in release 1.1 with resets in full-rate traffic, two reply frames lost after the return and a host that sends its backlog at the link's peak. R51 is a fault found in release 1.2 with the same backlog sent for longer. Where a row names a run, its record is in ``runs/``.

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
     - covered: full-length runs with the host 100 ppm slow, 120.00 M/s (L2) and 75.00 M/s (flow) (runs ``sim-full``, ``sim-full-r2``)
   * - R2
     - Three divided edge clocks on the left side, which has only CLKDIV_L0 and CLKDIV_L1.
     - serious
     - One forwarded receive clock on edge clock 1 for all 24 lanes, bridged to bank 7, per-lane delay and word alignment. Transmit on edge clock 0.
     - partly covered: both images placed and routed with both edge clocks and dividers, six seeds each over two trees (run ``pnr-r6``), and the shell routed with them (run ``shell-eclk``); in those routes rx_clk reached 123.4 to 146.5 MHz against 120 on all twelve and tx_clk 121.3 to 135.8 MHz on ten, with 116.95 and 118.23 MHz on the other two
   * - R3
     - Top and bottom banks offer 99 pins at 3.3 V for two SRAMs that need 116.
     - serious
     - SRAM B on the right side at 3.3 V, the whole link on the left side at 2.5 V.
     - covered: ``flow/check_pins.py`` against the package database (run ``pins``) and placement of every pin (run ``pnr-l2-r1``)
   * - R4
     - Under a hot key a write token paired with a lookup reads and writes one bucket in one cycle, or a lookup compares against a stale register.
     - serious
     - Tokens never set or accept the same-bucket flag.
     - covered: one hot key at 120 M/s with 100 updates of that key, every reply checked by the model (run ``sim-full``, case l2-hot1); the bank pipeline model with a seeded token pairing (run ``model-bank``)
   * - R5
     - A write token's SRAM write entered the SRAM queues at its fetch and overtook lookups fetched before it.
     - moderate
     - The mirrored write travels the hit pipeline and enters both queues at the hits' stage. A delete writes only the bucket.
     - covered: the bank pipeline model with the write entering at fetch seeded as a bug (run ``model-bank``); delete and re-insert of one slot under lookups in the CI and release scenarios
   * - R6
     - One bad reply frame lost 22 replies. A hit held through a transmit retrain went out after the host could reuse its tag.
     - serious
     - Sequence numbers with go-back-N replay in both directions, the epoch checked at the framer, error replies for every outstanding tag after a retrain.
     - covered: the link model (runs ``model-link``, ``model-link-rework``, ``link-double-fault``), single bad request and reply frames in every scenario, and a transmit reset, CRC bursts in both directions, lost reply frames around a repair, a retrain with a reused tag and two retrains back to back in mid-traffic, every reply checked against the model and no result after a retrain for a request acknowledged before it (runs ``link-host-rules``, ``link-burst``, ``link-double-fault``, every scenario of the reset set passes, and the four that lose a request frame with the reply frame of its requests are held to their derived bound of 2,911 ns rather than 2 us, run ``link-double-fault-bound``)
   * - R7
     - Frame-counted credits leaked when a request frame was lost between two header updates.
     - serious
     - Per-frame sequence numbers with go-back-N, so counts are exact.
     - covered: CRC errors in both directions in every full-length run, and a million lookups at the full L2 rate with random CRC errors in both directions and retrains, every tag answered once (runs ``sim-full-r6`` and ``sim-full-r10``, l2-long-retrains and flow-long-retrains)
   * - R8
     - A core reset dropped queued requests without a reply.
     - serious
     - The outstanding-tag map in the transmit domain answers every dropped request with status error after the forced retrain.
     - covered: a core reset alone in mid-traffic in each image, every request answered once and those in flight with status error (run ``sim-resets``, l2-reset-core and flow-reset-core)
   * - R9
     - An SRAM reset between the two halves of a mirrored write left the mirrors different, and an all-zero word passed a plain SEC-DED check.
     - serious
     - A started access finishes, missed mirrored writes are replayed before that SRAM serves reads, and the check bits cover the slot address and are inverted.
     - partly covered: the bank pipeline model with an aborted write taken as an acknowledgement and a late close seeded as bugs (run ``sram-reset``), resets of SRAM A and SRAM B alone in mid-traffic and during an insert's write with the mirrors compared after the run (run ``sim-resets``), and 64 SRAM resets at chosen offsets in the core unit testbench; that testbench's check that a lookup is answered at the route is not met (run ``sram-reset``)
   * - R10
     - A command shifted in over SPI during a register port reset was lost or replayed with cleared operands.
     - serious
     - Transfers during reset return not-ready, every transfer returns a ready bit and the command sequence, and a command runs only if its operands were written after the last reset.
     - covered: register port reset in mid-command and a transfer in the first cycle after it, in the register port's unit testbench (run ``ooc-mgmt``)
   * - R11
     - A 131-bit flow queue entry costs about 658 LUTs per queue, about 10,500 for 16 queues against 7,200 estimated.
     - moderate
     - None to the design. The specification derives the queue cost per image and synthesis reports it.
     - covered: per-unit figures from the out-of-context runs and the separate syntheses of shell and cores (runs ``ooc-bank``, ``ooc-mgmt``, ``synth-r2``)
   * - R12
     - Two hot keys in different buckets of one bank need 1.6 fetches per cycle from a bank that serves one.
     - moderate
     - The specification states the per-bank limit of 150 M/s on one bucket and 75 M/s over distinct buckets.
     - covered: two keys of one bank at the stated limit of 72 M/s, worst 1,014 ns, and at 120 M/s offered, worst 2,010 ns (run ``sim-full-r2``); at 73 and 75 M/s (run ``sim-release-r1``)
   * - R13
     - A core reset between a write token's bucket write and its SRAM write leaves the new key pointing at the old key's result word, whose check bits are correct for the slot.
     - serious
     - The pending mirrored write is held in registers that the core reset does not clear and is replayed to both SRAMs before any lookup is granted.
     - covered: the bank pipeline model with the pending write cleared by the core reset seeded as a bug (run ``model-bank``), 12 core resets just after a write token's fetch in the core unit testbench (run ``sram-reset``), and the top-level case l2-core-reset-mid-insert with both SRAMs read back equal (run ``sim-resets``), which accepts the old or the new result as the interface allows
   * - R14
     - A transmit reset clears the outstanding-tag map, so requests in the core, in the transmit FIFO and in unacknowledged frames are never answered.
     - serious
     - The map and the link sequence numbers are cleared only at configuration. A request frame counts as accepted only once all its tags are in the map.
     - covered: transmit resets after a request's acknowledgement, before it, and with late acknowledgements, every request answered once (run ``sim-resets``, l2-treset-after-ack, l2-treset-before-ack, l2-ack-late-treset); the map, the sequence numbers and the replay buffers are cleared only at configuration (run ``link-retrain``). A note that the framer had taken from the queue was still dropped by a transmit reset, and the map then found a reused tag still set (l2-long-retrains, run ``sim-full-r7``); the framer now holds it through the reset. Five scenarios (l2-treset-note-tags, -accept, -base, -ack and -nak) force a transmit reset at the edge on which the framer takes a note of each kind, and all pass (runs ``test-debts``, ``link-burst``).
   * - R15
     - A Gray pointer whose bits arrive 10 ns apart within a one-period limit is sampled as a count two ahead.
     - serious
     - The arrival skew between the bits of each Gray pointer is bounded by one source clock period with margin, checked in the routed delays.
     - partly covered: ``flow/check_cdc.py`` on the routed shell, all 2,429 crossing endpoints within their bounds (run ``cdc-routed``), and on the twelve routed images of run ``pnr-r6``, every crossing within its bound in all twelve, after SRAM A's data pin output enables had exceeded their phase budget on one of four in run ``pnr-r5`` and were copied per group of nine pins (run ``shell-full``)
   * - R16
     - With 192 requests outstanding, two hot keys in one bank give 192 / 75 M/s = 2.56 us per request.
     - serious
     - The outstanding limit is 144, which bounds a saturated bank to 1.92 us by Little's law.
     - covered within the per-bank limit: two keys of one bank at 72 M/s gave 1,014 ns (run ``sim-full-r2``); at one bank's full rate the host's limit of 144 gives 1,963 to 2,010 ns (runs ``sim-full``, ``sim-release-r1``, ``sim-full-r2``), which the per-bank limit excludes
   * - R17
     - A late acknowledgement crossing on a separate path clears the map bit of a tag that the host has already reused.
     - serious
     - Accepted tags and acknowledgements cross in one ordered FIFO, acknowledged tags are cleared before the same frame's tags are set, and the host acknowledges a reply no later than the frame that reuses its tag.
     - covered: the link model with the tags queued ahead of their acknowledgement seeded as a bug (run ``model-link``), the tag map's unit testbench, and a host with a last-in first-out tag list that acknowledges late (run ``sim-resets``, l2-ack-late-treset). Under last-in first-out reuse the host's acknowledgement lag hardly ever applies, none of 477 request headers lagging in that scenario (run ``link-host-rules``)
   * - R18
     - In cycle G the picker grants a same-bucket pair in bank 3 and a lookup in bank 7, and SRAM B's reset begins at G + 2. At the route's push the three items find room for two in SRAM A and none in B, and no stage holds the third, so its tag is never answered, since an SRAM reset starts no retrain. Every grant cycle in flight can lose up to two items, and the same limit returns while B owes its replayed write.
     - serious
     - While one SRAM is closed or owes a replayed write, a cycle's grants carry at most two items, and the items already granted for the closed SRAM wait in the route and are never dropped.
     - partly covered: the bank pipeline model with a second bank, paired grants and an SRAM held in reset, with the cap and the route's answer seeded as bugs (run ``sram-reset``), and 2 us resets of each SRAM at the full L2 rate with Zipfian keys, every tag answered once (run ``sim-resets``, l2-sram-a-hold); in l2-sram-b-hold no request was in flight at the close, so its required error case was not reached and the scenario fails
   * - R19
     - The grant permission needs room in both SRAM request queues. An SRAM reset held over SPI for at least 1.16 us (a 960 ns transfer and 200 ns with CS# high) stops every grant for about 87 core cycles, and a request waiting in a bank queue then takes about 2.03 us from pin to pin.
     - moderate
     - While one SRAM is in reset, the permission follows the open SRAM's room alone, with the two-item cap of R18, and the specification states the rate that one SRAM carries during the reset.
     - covered: with one SRAM held in reset for 2.03 us at the full L2 rate, 168 replies left during the reset (82.7 per us) and the worst latency of a request across it was 1,960 ns (run ``sim-resets``, l2-sram-a-hold and l2-sram-b-hold)
   * - R20
     - SRAM B is in reset and the picker grants under ``single``, booking SRAM A alone. A write token is granted 1 to 7 cycles before ``sram_open`` of B rises. B becomes usable a cycle after it rises, ``single`` falls a cycle later, and the picker grants two fetches a cycle again with both SRAMs booked. The token's bank write then reaches the route while B is open but was not booked at the token's grant, so ``write_to`` leaves B out and ``owes`` of B is set with no close. From the next cycle B takes no lookup, and the cycles granted without ``single`` since the reopen reach the route with places for two lookups, so up to two lookups a cycle are answered with status error. These lookups were granted after the reset had ended, with one SRAM open, which the rule of the result path excludes.
     - fault
     - Keep ``single`` and the one-SRAM permission until every cycle granted without the reopened SRAM's booking has passed the route, which is GATHER_LAG + 1 cycles after it becomes usable, so that a write token granted during the reset sets ``owes`` before any cycle granted without the cap arrives. The core unit testbench accepts every error reply in its SRAM reset rounds, so it should count the lookups answered at the route by grant cycle as well.
     - covered: the route holds ``single`` for GATHER_LAG + 1 cycles after the reopen (commit 0a267b0), and the route testbench (``make route-unit``, in ``make test``) passes without a token and with a token 1 to 8 cycles before the reopen, where the tree before failed for 1 to 7; the core unit testbench still accepts every error reply in its SRAM reset rounds
   * - R21
     - A retrain starts (``retrain_start``) in the cycle the transmit framer takes the first acknowledgement of the new epoch, or in one of the two cycles after. The note was current when taken, so ``ack_exchange`` is set and the exchange is made even though the epoch has just advanced again. ``exchange_q`` then clears ``exchange_due`` a cycle after ``retrain_start`` set it, so the new epoch never waits for an exchange of its own. The stale exchange scans the map before the notes queued behind its acknowledgement are applied, and the TAGS note of the frame that carried the acknowledgement (accepted in the old epoch) sets its tags after the scan. Those requests are answered in the old epoch, whose replies the framer now drops, and no later exchange owes them, so they get no reply until another retrain.
     - fault
     - Clear ``exchange_due`` only at an exchange of the epoch then current, for example by keeping the epoch of the exchange's note and comparing it with ``epoch`` at ``exchange_q``, so that ``retrain_start`` always leads to an exchange in the new epoch.
     - covered: the framer keeps the epoch in which the exchange's acknowledgement was taken and clears ``exchange_due`` only at an exchange of the current epoch; ``tb/unit/link/run_exchange.sh``, in ``make link-exchange`` and ``make test``, passes with two retrains met within two cycles of the acknowledgement's take and fails on the framer before the fix (tag map assertion, a tag cleared twice)
   * - R22
     - An answer queue at the route reaches four entries with the picker ignoring ``single``. The count shows in ``failed_many`` a cycle after the push, and ``failed_backlog`` and ``allow`` add a register each, so grants stop three cycles after the push and 11 more lookups reach the queue rather than GATHER_LAG + 2. The queue fills to 15 of its 16 entries, and the elaboration check, which counts GATHER_LAG + 2, would accept a GATHER_LAG of 10 at which the queue overflows.
     - weakness
     - Make the check FAILED_HOLD + GATHER_LAG + 3 at most 16, and give the same count in the result path section of the specification.
     - covered: the check counts GATHER_LAG + 3 (commit 0a267b0), and the route testbench's fill case (``+fill +cap_unchecked``, in ``make route-unit``) reaches 15 of 16 entries without an overflow at GATHER_LAG = 8
   * - R23
     - After an exchange the map owes many tags, and their error replies pass one a cycle through the transmit framer's intake register into the staging ring. A retrain then empties the intake register and the ring, but not the map's queue of owed rows, so while the framer waits for the next exchange the intake register takes owed tags again and the ring fills with error replies. The next exchange resets the owed rows and scans the map, which still holds those tags, and the replies staged before the exchange go out as well, so each of those tags is answered twice in the new epoch. The host sees a reply for a tag it no longer has outstanding, or takes it as the reply to a new request with that tag, and the map, which inverts a tag's bit at every clear, is left with that bit wrong.
     - fault
     - Take no owed tag into the intake register while ``exchange_due`` is high, so that the ring holds no error reply at an exchange, or empty the owed rows at ``retrain_start`` as well as at the exchange.
     - covered: the framer takes no owed tag into the intake register while ``exchange_due`` is high; ``tb/unit/link/run_exchange.sh +owed``, in ``make link-exchange`` and ``make test``, passes with no tag placed twice and fails on the framer before the fix
   * - R24
     - The arrival stamp's width and the bound that makes 12 bits enough were given only in a comment of the RTL, and the dispatch's unit testbench passed seed 1 for 50,000 cycles with an 8-bit stamp, which orders stamps only up to 128 write cycles apart. Its random phases never queued entries far enough apart for the modular compare to matter, so a stamp too narrow for the queues, which misorders heads and can leave the grant tree with no head or with three, would have passed every test.
     - weakness
     - The specification gives the stamp's width, its compare and the bound of 1,280 write cycles. The unit testbench gains a phase in which lane 0 fills banks 0 to 13 in turn with allow low and then feeds banks 14 and 15 under ``single``, so that a new head waits behind about 180 older entries, and it counts the cycles with queued entries more than 128 write cycles apart as a corner.
     - covered: the phase queues entries up to 196 write cycles apart, passes with the 12-bit stamp and fails with an 8-bit one on the age check, and the 8-bit stamp is row 23 of the planted faults of ``tb/unit/dispatch/run.sh mutants`` (run ``review-queues``)
   * - R34
     - A retrain starts (``retrain_start``) in the very cycle in which the transmit framer takes an acknowledgement note of the epoch it is leaving. ``note_q_current`` compares the note with ``epoch``, which steps only at the end of that cycle, and in the compare cycle ``exchange_due`` is already set and ``ack_epoch`` already holds the new epoch. The old epoch's acknowledgement is therefore made the exchange of the new one and ``exchange_due`` is cleared, both when the old epoch's own exchange had been made and when it was still due, the take cycle of R21, which its fix missed because it samples the epoch a cycle after the take. Notes of the old epoch reach the framer for several cycles after framing stops, so any acknowledgement waiting in the note queue as framing stops can meet the case. The scan then runs before the TAGS notes queued behind the acknowledgement, whose requests are answered in the old epoch and never again. The window is renumbered from the old acknowledgement, so frames the host has already taken are sent again under numbers it ignores as repeats, and their replies are lost while their tags are cleared by later acknowledgements. A tag the host has seen answered can be answered again after the next retrain, and the map then sets it twice.
     - fault
     - A note taken in the cycle of ``retrain_start`` is not current, so it never becomes an exchange (``note_q_current``, one line of ``rtl/shell/le_link_tx_framer.sv``).
     - covered: ``tb/unit/link/run_exchange.sh +take`` starts a retrain in the cycle an acknowledgement is taken, once after the epoch's exchange and once while it is due, and the two ``+stress`` runs of ``make link-exchange`` drive random traffic, lost reply frames, retrains and transmit resets; all three failed on the tree before the fix and pass with it. ``+take`` left eight tags unanswered, the stress runs found a tag set twice in the map and an exchange wait ended by an older epoch's acknowledgement, and an earlier form of the stress test found replies for tags not outstanding and tags never answered (run ``review-tx``)
   * - R39
     - One image's SRAM A data pin drives 4 mA instead of 8 mA, or a receive pin beside a block RAM row is a single-ended input. The top pins keep drive, slew rate, pull mode and hysteresis in PIOT tiles, and five receive data pins, six SRAM B pins and the two SPI data pins sit in MIB_CIB_LR tiles, which hold their I/O type, input delay and I/O logic. The comparison read neither tile type, and both cases passed.
     - serious
     - The comparison reads every tile type that holds pin settings (PIC, PIOT, MIB_CIB_LR, SPICB, the EFB pin tiles, banks and DDRDLL), 258 tiles in each route of run ``pnr-r16`` against 192 before.
     - covered: ``make shell-selftest`` plants both cases and a changed slew rate and input delay, and the comparison fails on a changed drive or I/O type planted into a copy of a ``pnr-r16`` route (run ``review-lock``)
   * - R40
     - One image's transmit lanes take their I/O logic clock from edge clock 1, the receive edge clock is fed from another source, or a global buffer takes another PLL output. These settings are arcs of the pin, edge clock, global buffer and PLL tiles. The comparison dropped every arc and read no global buffer or centre mux tile, so it compared only the modes of the dividers and the bridge and the PLL words.
     - serious
     - The pin tiles and the edge clock, global buffer (LMID, RMID, TMID, BMID), centre mux and PLL tiles are compared with their arcs. A PLL's two reference inputs are left out, because the 25 MHz reference arrives through the fabric and the router takes either input, which five of the seven locked routes of ``pnr-r16`` did differently from the reference. Spine and tap tiles follow each image's own loads and stay out.
     - covered: ``make shell-selftest`` (edge clock source, edge clock of an I/O logic, global buffer input, centre mux, PLL feedback), and a changed edge clock source, I/O logic edge clock and global buffer input each planted into a copy of a ``pnr-r16`` route (run ``review-lock``)
   * - R41
     - A locked route fails before its files are written, or misses timing after an earlier run of the same seed met it, and the earlier run's placement or configuration is still beside it. ``make pnr-locked`` compared those files, taking ``.config`` whenever it existed, and passed.
     - serious
     - The place-and-route rule removes a route's earlier outputs before it starts, the comparison takes ``.config.tmp`` when it is newer than ``.config``, ``make pnr-locked`` fails on a locked placement that is missing or older than the reference's, and the comparison refuses a configuration older than its placement.
     - covered: a stale configuration beside a newer one with a changed pin type, a stale configuration alone, and a placement older than the reference's behind a failed route, on copies of ``pnr-r16`` files, each passed before the fix and fails after it (run ``review-lock``); the configuration's age is also in ``make shell-selftest``
   * - R42
     - Run without ``--config``, the comparison compared no pin or clock setting and passed, and without ``--lpf`` it did not check that every located pad is placed. The placement file holds no I/O type, drive, slew rate or termination, because nextpnr keeps these as cell attributes and ``flow/dump_placement.py`` writes parameters only, so pins are compared through the configurations alone.
     - moderate
     - Both configurations and the constraints are required, and without them the comparison cannot compare.
     - covered: ``make shell-selftest`` (no configurations, no constraints)
   * - R43
     - The comparison takes each shell cell's parameters from the placement file, which is written before routing. The router then permutes LUT inputs, so 4,473 to 4,729 of the 12,860 shell LUTs have other INIT bits in a locked route's configuration than in the reference's (L2 seed 2 and flow seeds 1 and 4 of ``pnr-r16``), although each computes the same function on the same site. The shells are identical as placed, not bit for bit as routed.
     - weakness
     - None to the scripts. The rule covers placement, parameters, pins and clocking, and the LUT input a net enters is routing, like the shell's other routes. Routing every image with ``--disable-router-lutperm`` would keep the shell's LUT bits identical, at a cost in timing that was not measured.
     - not yet covered: no route was made without LUT permutation; the self-test keeps a changed routed LUT as a pass, so that the comparison's scope is explicit
   * - R44
     - The host stops the request clock with the link idle and writes CONTROL = 0x04. The receive queue's read side clears its read pointer and waits out its hold, but the write side on the stopped ``rx_clk`` never sees the hold and keeps its write pointer, so the core reads the queue's old requests again and the device sends hits for tags that were answered before. A reset that stops ``tx_clk`` (rst_n after traffic, or CONTROL = 0x06) let the reply queue's cleared write pointer reach the read side in the same edge as the hold flag, which the FIFO's own assertion reports.
     - serious
     - Every async FIFO resets through a four-phase handshake in each direction. A side raises its request at its own reset and holds it until the other side answers, the answering side clears its pointer while it sees the request, and the requester clears its own once it sees the answer. Each side stays blocked until the other side's flags have fallen and three more cycles have passed. A side whose partner's clock has stopped stays blocked until that clock runs again.
     - covered: the FIFO testbench's stopped-clock scenarios (a reset of either side with the other clock stopped, both resets, a clock stopping inside the exchange, random stops and resets), in ``make fifo`` and ``make test``, failed on every storage kind before the fix and pass after it in Verilator and Icarus (run ``fifo-stopped-clocks``); the Murphi model of the handshake, in ``make model``, finds no violation and catches seven planted bugs (run ``model-fifo``); the top-level scenarios ``l2-stop-core`` and ``flow-stop-core`` (a core reset with the request clock stopped), ``*-board-after-traffic`` (rst_n for 200 ns) and ``*-tx-core-after-traffic`` (CONTROL = 0x06), in ``make sim-resets`` and ``make test``, failed on both images before the fix with replies for answered tags and the FIFO assertions and pass after it
   * - R45
     - rst_n is held low for 2 us with both directions trained, and the status pins read 0xE: the receive and transmit lock bits stay high while every domain is in reset, and the same holds through a CONTROL receive or transmit reset. The lock flops are cleared by synchronous resets on ``rx_clk`` and ``tx_clk``, which stop while the link reset is asserted.
     - moderate
     - The status pins and STATUS take a copy of each lock that the link half's reset clears asynchronously. The documents state that the receive lock keeps its last value while the request clock is stopped without a reset.
     - covered: every top-level run checks that the lock pins are low from 100 ns after their link half's reset asserts until it releases, and ``*-board-status``, ``*-rx-status`` and ``*-tx-status`` also read STATUS inside a held reset; these six scenarios and 13 earlier reset scenarios failed on the lock check before the fix and pass after it (``make sim-resets``)
   * - R46
     - ``make full`` could not fail: every route and the shell comparison ran with ``|| true``, and a reference route that missed timing was taken when its placement was newer than its netlist.
     - serious
     - ``make full`` routes the reference and the seven locked routes, runs the models and the release simulations beside them and fails unless ``flow/full_verdict.py`` finds the reference, each image's release seed and at least one other seed per image meeting every clock, hold and crossing check, every pair of passing routes with equal shells, and the simulations passing. A route is stopped after ``PNR_TIMEOUT`` and counted as stalled.
     - covered: ``make full-selftest``, in ``make test``, fails on a planted missed clock, hold miss, stalled route, missing report and shell difference among 22 planted faults; run ``full-r3`` passed from a clean checkout after runs ``full-r1`` (a reference that did not legalise) and ``full-r2`` (every flow route missing core_clk) had failed
   * - R47
     - A scenario listed as a known failure passed whatever made it fail, so a lost, stale or doubled reply, an assertion or a time-out in the two double-fault scenarios passed CI.
     - serious
     - Such scenarios are listed in ``tests/cases/resets.bounds`` with a derived latency bound above 2 us, run against that bound and must pass every other check, and an entry whose scenario meets 2 us fails until it is removed.
     - covered: the rule fails on a planted lost reply, on a bound below the measured figure and on a listed scenario that meets 2 us (run ``link-double-fault-bound``)
   * - R48
     - One bad L2 request data frame at 120 M/s and then the first reply frame that carries a reply to one of its requests, also bad, reached 2,236 ns, above the 2,143 ns that the documents gave for the case.
     - serious
     - The case's figure is now a bound derived from the frame lengths, pipelines, lane skew and the latency budget, 2,943 ns, and its four scenarios are held to it. The same derivation shows that one lost reply frame (2,130 ns) and a lost repair (2,314 ns) are not shown to meet 2 us, which the known issues list.
     - partly covered: 288 runs of both images at -100 to 100 ppm and up to 16,000 ps of lane skew stayed under the bound, worst 2,407 ns (run ``link-double-fault-bound``); the bound itself misses 2 us
   * - R49
     - After a retrain's exchange the tag map's error replies for the requests in flight across it entered the transmit framer ahead of the reply queue and filled most slots of the first reply frames, so with the first two new reply frames lost, L2 requests sent 0.3 us after the return took up to 2,119 ns after a core reset.
     - serious
     - An owed error reply enters the framer in a cycle in which the reply queue offers nothing, or ahead of the queue's entry only after nine of its replies since the previous error (R51), so the replies that the latency bound covers wait behind at most one new error for every nine of theirs.
     - covered: ``make link-exchange`` case ``+interleave`` and the link unit's planted fault ``owed_errors_first``; scenarios ``l2-core-retrain-reply-pair`` (2,119 ns before, 1,819 ns after), ``l2-tx-retrain-reply-pair`` (2,061 ns before, 1,777 ns after), their flow pairs, ``l2-core-idle-reply-pair``, ``l2-core-pause-reply-pair`` and ``l2-lane-retrain-reply-pair`` (runs ``retrain-latency``, ``retrain-replies``)
   * - R50
     - The transmit side takes no note while the tag map answers an exchange, for up to 1.1 us, and the notes of the request frames that the host resent meanwhile filled the 32-entry note queue, so after a receive reset a request frame was refused for room and the host rewound.
     - serious
     - The note queue holds 128 entries in block RAM, sized for the 70 notes that the line rate brings while the map is busy and the ten that the room rule keeps. The RAM's output register adds two cycles to the crossing, which the specification's double-fault bounds now include.
     - covered: scenarios ``l2-rx-retrain-backlog`` (one frame refused before, none after) and ``flow-rx-retrain-backlog``, which fail on any frame refused for room (runs ``retrain-latency``, ``retrain-replies``)
   * - R51
     - While the host sent its backlog at the link's peak after a retrain, the core's replies kept the reply queue from ever emptying, so an owed error reply, which entered the framer only while the queue offered nothing, waited for the end of the backlog. An L2 request across a core reset waited 141,977 ns against the specification's 60.1 us.
     - serious
     - An owed error also enters ahead of the queue's entry once the framer's intake has taken nine of the queue's replies since the previous error, so the errors take at least one reply slot in eleven and 144 of them leave within 1,584 slots (12.0 us) whatever the host sends, while the queue's replies keep 120 M/s at the link's peak.
     - covered: ``make link-exchange`` case ``+peak`` (fails before, 1,441 cycles after) and the link unit's planted faults ``owed_errors_idle_only``, ``owed_errors_after_three`` and ``owed_errors_after_ten``; scenario ``l2-core-hot-retrain-backlog-wait`` (141,977 ns before, 27,310 ns after), and four more backlog scenarios that passed before as well (runs ``framer-peak``, ``retrain-backlog``)

Changes since the review
------------------------

The design departs from the reviewed plan in the points below. The points up to the dispatch's head blocks were read once more, together with the plan's grant loop placement, in the review that found R18 and R19. That review found the placement sound in every case it worked (an entry reaching an empty queue, a flagged partner arriving a cycle later, the two-entry stall rule, a core reset, and the per-bank limit with the fetch at G + 2), with one narrow margin: an entry reaching an empty queue is written into its entry store only one cycle before the pop command reads it, which the dispatch's unit testbench now asserts (run ``dispatch-unit``). The points after the head blocks were checked by the runs named, and the review described after the list, which found R20 to R23, read them.

- Every lookup result, misses and errors included, passes through an SRAM request queue, so the response merge has one input per SRAM.
- The host's outstanding limit is 144 instead of 192, and the per-bank limit for distinct buckets is 72 M/s.
- The result word's check columns follow the rule of the interface document, because the plain choice of weight-3 columns made the all-zero word a codeword at 256 slot addresses.
- The receive edge clock passes through an ECLKBRIDGECS, because without it the edge clock index depends on the order in which nextpnr meets the cells.
- The read token's bucket leaves its bank in eight 36-bit beats instead of all 288 bits at once, because the 16-bank gather of whole buckets stalled routing (run ``pnr-r3``).
- The placement is held by regions (the shell by its pins, each bank around eight EBR sites of one row), in place of one region per bank holding its queue as well (run ``pnr-r3``).
- Each bucket is held in the EBRs' own output registers, and its ways are interleaved over the bank's eight EBRs, so that a key is compared slice by slice beside the EBR holding it (run ``pnr-r4``).
- The result buses of each quarter of the banks are ORed into a register before the route, which moved the SRAM request stage from G + 7 to G + 8 (run ``pnr-r4``).
- The update engine searches the read token's bucket one 36-bit beat at a time as the beats arrive, and hashes its key in two registered stages (run ``pnr-r5``).
- Each SRAM return FIFO has a two-entry buffer behind it in the response merge (run ``merge-buffer``).
- The route packs its items with one multiplexer per place and registers them a cycle earlier, so the SRAM request stage is at G + 9.
- The counters are read back to the register port one word at a time into a LUT RAM instead of being held in wide shadow registers.
- The shell's resets are copied per group of loads, and the link and the SRAM ports are pipelined further (runs ``ooc-shell``, ``shell-full``). The receive path is two rx_clk cycles longer, the SRAM data pins' output enables are copied per group of nine pins, and the SRAM access counters lag their events by a cycle.
- Each bank queue has a head block, which holds what the picker needs and registers what it takes from the dispatch stage beside itself, and an entry store, which registers its entries again beside the queue before the RAM write. An entry accepted in cycle c can be granted from c + 3 instead of c + 2 (run ``ooc-dispatch``).
- The head stores, the age matrix and the grant logic form one grant block held to a loose box in the middle of the die, and each entry store follows its head store through a registered pop command, so the fetch is at G + 2. The stage reaches the entry stores through a register per quarter of the die. The head stores hold no entry kinds, because the stage's tail compare already keeps tokens out of pairs (runs ``ooc-dispatch``, ``pnr-r7``).
- While one SRAM is closed or owes a replayed write, ``single`` limits the picker to one fetch a cycle rather than to two items, so lookups of distinct buckets run at 75 M/s during an SRAM reset. Lookups granted before the cap that find no open SRAM are answered with status error from four 16-entry queues at the route, and grants stop while any of them holds four or more (run ``sram-reset``).
- The update engine's token request crosses to the dispatch stage in a register of its own (run ``pnr-r7``).
- The outstanding-tag map has four write ports, each inverting bits in a distributed-RAM map of its own, and a tag's bit is the exclusive OR of the four maps. The note queue holds 128 entries in block RAM (R50). The first version held the map in 1,024 flip-flops, which added about 6,500 logic cells, and neither image routed (run ``pnr-r8``).
- The transmit block RAMs are read through their output registers, and the transmit framer compares each acknowledgement with the replay window in a stage of its own, which adds a tx_clk cycle to every reply (runs ``ooc-link``, ``link-unit``).
- The shell lock places LUTs in front of shell inputs from the core and of shared shell outputs before packing, so that the packer makes the same choices in both images (run ``shell-lock``).
- The receive framer sets no nak for a duplicate request frame, one whose number is 1 to 16 behind the expected one, because the old rule kept the host resending after a core reset's retrain (run ``link-naks``).
- The transmit framer holds a note that it has taken through a transmit reset and applies it after, because a dropped acknowledgement left its tags in the map (run ``sim-full-r7``).
- The images are routed with router1, because router2 did not converge on the head's congestion around the grant block (run ``pnr-r9``).
- Each bank's logic is held to a box that no other region overlaps, and the grant block has no region, because overlapping regions left the static and heap placers without a legal placement. The five further copies of the core reset's last flop are device flops, because synthesis had merged them into one. With both, every route of both images met every clock and hold with the shell locked (runs ``pnr-r13``, ``pnr-r14``). Neither change has had a review of its own.
- The hash lanes and the token register send their banks decoded, one bit per bank (``enq_hit``, ``tok_hit``), so that the dispatch's arrival and room tests start from a register of their own queue.
- The dispatch's admission registers the pop commands again before it counts them, and judges a queue popped in this cycle up to two entries fuller, because a head store's pop command crossed the grant block into the room test in one cycle.
- The route keeps ``single`` for GATHER_LAG + 1 cycles after both SRAMs are usable again (R20), and the transmit framer keeps the exchange's epoch and takes no owed tag while an exchange is due (R21, R23).
- A lost reply frame is repaired by resending only the frames that the host's ``nak`` names in header bits 7:5, instead of by a rewind; the host takes reply frames ahead of a gap and reuses their tags only once its cumulative acknowledgement covers them. This change to the link rule came after the fourth review. It is checked by the top-level scenarios (run ``sim-resets``), and by the link model at a window of two, where a named gap is one frame (run ``model-link-repair``). The link unit testbench's host neither takes a frame ahead of a gap nor names one. The transmit framer testbench's ``+repair`` cases and four top-level scenarios written from the review's cases failed on the RTL of commit 34c38dc (run ``link-repair-tests``).
- A review of the reply repair found that two adjacent lost reply frames missed 2 us because the second ``nak`` sent the first frame again and a new frame went between the run's frames, that a reply frame lost with the device's ``nak`` left the host to its replay timeout, that an acknowledgement of part of a named run cancelled the whole run, that a repair could carry a number acknowledged a cycle before, that the receive framer could pair an older gap with a newer acknowledgement, and that the documents and the testbench host described other rules than the RTL. The repair now skips the frames it repaired within the last 64 cycles and sends a run back to back, the host names an open gap in every header and the receive framer queues a repeated ``nak`` every 16 cycles, the device keeps ``nak`` set until it accepts a frame and the host rewinds once per acknowledgement, an acknowledgement shortens a run rather than ending it, no repair starts in the cycle an acknowledgement is applied, and a header's acknowledgement and gap are queued together. Two adjacent lost reply frames now reach 1,710 ns instead of 2,044 ns, and a lost device ``nak`` 1,810 ns instead of 6,044 ns. A lost repair (2,210 ns) and a request frame and the reply frame of its requests both lost (2,143 ns) still miss the bound, and flow-crc-burst-reply was a known failure again (runs ``link-repair``, ``sim-resets``). The independent review of this change is the next entry.
- An independent review of the reworked repair found that when the two newest reply frames sent were lost, the repair of the first closed the host's gap and the second waited for the replay timeout (5,943 ns). With nothing held, an idle frame numbered 1 to 15 ahead of the expected one now opens the gap, and the new scenarios of both images with the two newest frames lost reach 1,760 ns. The review also found that the specification's latency table gave single runs rather than bounds, that the hold rule was worded otherwise than it is built, that the testbench host lagged its ``ack`` while a gap was open and kept a ``nak``'s key unspent with nothing outstanding, that the replay check missed repairs arriving in order, and that the models document misquoted the specification. These are fixed in the testbench host, the checker and the documents, and the RTL is unchanged (runs ``review-repair-rework``, ``link-host-rules``). By the rules, one lost reply frame is bounded by about 1,860 ns and a lost repair by about 2.83 us.
- The testbench host retrains on 4 bad reply frames among 16, data or idle, with its count restarted at every lock, as the device's receive framer does and as the interface document now requires of a host. It had counted bad frames in a row across retrains, so the four bad frames that each crc-burst-reply scenario leaves after its first retrain were repaired, and a reply of flow-crc-burst-reply waited 2,043 ns behind the repairs. The tags of bad reply frames inside a burst that retrains are answered by the retrain, so the replay check asks no resend for them (run ``link-burst``).
- The link model follows the reworked repair, with a configuration of three tags, a window of three and two faults on reply frames, which reaches a run of two frames, a repair held back by the hold and a lost repair repaired again. It found no fault in the design. Its host lacks the idle-frame gap rule above, and its loss check allows the timeout of that case (run ``model-link-rework``).
- Every repair frame is now sent a second time straight after it, unless the run's next frame is due, and the hold restarts at the copy. A lost repair falls from 2,210 ns to 1,710 ns in both images, and its derived bound from about 2.83 us to about 2,045 ns, still 45 ns above 2 us. The two newest frames lost rose from 1,760 ns to 1,860 ns. A request frame lost with the reply frame of its requests stays at 2,143 ns, and the specification derives why no rule within the frame format bounds it. The link model sends the copy and no longer repairs a lost repair within two faults, and it catches a framer without the copy and a copy outside the hold. Place and route was not run on the change (run ``link-double-fault``).
- The pre-route hold pass also moves every flop that writes a LUT RAM out of that RAM's tile, because a register store write-address flop placed in its RAM's own slice missed hold by 6 ps. With it every route of run ``pnr-r16`` passes the hold check (runs ``pnr-r15``, ``pnr-r16``).
- A review of the bank boxes, the pre-route hold passes and the core reset copies found that the boxes of EBR row 22 share 264 logic tiles with SRAM A's regions, that 38 to 63 bank cells per route lie outside their box, most of them DIB flops the hold pass moved to the nearest free site in any region, that ``make regions`` counted each LUT RAM's write slice twice and does not see control sets, that the reference route had been made by an uncommitted form of the LUT RAM pass, that the pass does not see WRE, whose hold is zero, and that a reset synchronizer endpoint missing from the routed report would not fail the crossing check. The region count now counts logic cells alone and write ports against one site per tile, the comments and the specification state the overlaps, and the reference placed again from the committed scripts is byte for byte the same. The overlaps, the cells outside their boxes and the unjudged reset rows are listed as known issues, and every route met its targets with them (run ``review-floorplan-hold``).
- A review of the shell lock read ``flow/pair_shell.py``, ``flow/lock_shell.py``, ``flow/compare_shell.py``, ``flow/dump_placement.py``, ``flow/placement_keys.py`` and the ``pnr-locked`` target against the rule that both routed images have the same shell placement and pins. It worked a locked route against the reference, a shell cell on another bel, a changed parameter or LUT content, a changed I/O type, termination, drive, slew rate or input delay, a changed edge clock, divider or global buffer, a shell cell missing or renamed, a routing difference inside the shell, a core cell on a shell site, and the files of an earlier route left beside a failed one. It found that the top pins' drive and slew and the pins beside the block RAM rows were not compared (R39), that no clock arc was (R40), that a failed or late route could be compared through an earlier route's files (R41), that the comparison ran without configurations (R42), and that the routed shell LUT bits differ through the router's LUT permutation (R43). The first four are fixed, and all 28 pairs of the ``pnr-r16`` routes still compare equal with the fixed comparison. The pairing and lock hooks were read and not run, and no fault was found in them. The shell's connections are compared nowhere, since the comparison holds sites and parameters only. The review did not read ``flow/floorplan.py``, ``flow/hold_move.py`` or nextpnr's placers and router, and it ran no place and route (run ``review-lock``).
- A review of the transmit fabric, the outstanding-tag map and the note queue's crossing read the transmit framer, fabric, gearing and tag map, the note path of the receive framer and fabric and the LUT RAM branch of the async FIFO against the link sections of the specification and the interface document. It worked a request frame from its acceptance to the clear of its tags, a tag reused in the frame that acknowledges it, the note queue nearly full, notes taken during a retrain and held through a transmit reset, the pointers at the wrap, the replay window and tag lists full, a ``nak`` in each framer state and the map's four ports in one word, and drove the framer with a new stress test of random traffic, lost reply frames, retrains and resets. It found R34, an acknowledgement of the old epoch taken in the cycle a retrain starts and made the new epoch's exchange, which is fixed and covered, and that the specification gave the owed error replies 1.2 us where the owed output needs up to 1.5 us, which is corrected. It left two weaknesses unchanged: the map's read and write of one LUT RAM word in consecutive cycles use an arc that no timing check sees, and the async FIFO's reset exchange fails if one clock stops for the whole of the other side's reset, which was not found reachable. It did not read the repair rules beyond the stress test's use of them, the receive framer outside its note path or the counters, and it ran no synthesis, place and route or ``make test`` (run ``review-tx``).
- A review of the SRAM ports read ``le_sram_port``, ``le_sram_pins`` and ``le_sram_counters`` against the specification and the interface document, with the route and the response merge where they meet the ports, the testbench's SRAM model and the models of ``sim/``. It worked a lookup's read, a mirrored write, the idle cycle between a read and a write, a write behind reads in flight, the abort, an SRAM reset held for 2 us with the replayed write, the first access after the release, a core reset during an abort, ECC correction and an uncorrectable word, the return FIFO's room and accesses back to back at the full rate. It found no wrong, lost or duplicated result, contention, write left on one mirror, transfer taken in reset, deadlock or overflow, so it added no row, and the RTL is unchanged. The testbench served two reset items with overlapping windows under each other's numbers, because Verilator 5.046 shares a task's variables that a process forked inside it reads. It now hands copies to its forked processes, and the new scenario l2-sram-b-then-a, in which an insert's write is aborted in SRAM A while SRAM B is in reset, failed before that change and passes after it. A copy of the port without the idle cycle passed the reset scenarios tried and a CI scenario, so the SRAM model now reports a write in the cycle after a read, and the port's unit testbench, which checks contention, runs in ``make test`` with checks of the return FIFO's room and of the abort's order. The specification now states that one SRAM alone returns at most 75 M items/s through the merge and that the return FIFO can fill to its last entry. A finding by reading, that a register port reset did not clear the SRAM counters, did not hold on a second reading, because their reset is the register port reset synchronized into sram_clk. The review did not read the rest of the register port, the clock block, the pin constraints or the routed timing, and ran no synthesis or place and route (run ``review-sram``).
- The receive framer takes the sequence and epoch compares into one register ahead of the verdict and sets a discarded frame's ``nak`` a cycle after it, and each lane runs its block search and pattern checks a cycle behind its data on registered copies of the window and the block counter, because in run ``pnr-r16`` the verdict reached ``nak_pending`` across 30 rows of the link's region and the lanes' checks followed their gearbox registers from the pins. rx_clk rose from 121.40 to 145.92 MHz on a trial reference, and no scenario's latency changed. A floorplan that split the link's region in two did not legalise (run ``rx-margin``).
- The pre-route hold pass moves a DIB flop fed through DI together with its LUT, when the LUT is a logic LUT with no other load, because a receive queue entry flop left beside an EBR row behind its shell buffer LUT missed hold by 0.073 ns (run ``rx-margin``).
- The register port passes table command codes 6 to 15 to the core and copies all 16 core counter words, so that commands and counters added to the core later, such as those of an aging sweep, need no change to the locked shell (run ``regs-sram-race``).
- The register port launches each MISO bit on the rising SCLK edge at which the host samples the bit before it, because the mode 0 launch on the falling edge left the pin round trip half a period, which it missed by 8.05 ns on the routes of run ``pnr-r16``. The testbench host samples at the earliest point of the budget's window and fails when MISO can change inside its setup and hold (runs ``io-budget``, ``pnr-r17``).

Review of the later changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth review read the RTL of each point after the head blocks and worked these cases through it: a tag reused at once after its acknowledgement, two acknowledgements back to back, an exchange while clears are pending, a retrain while owed error replies leave, a transmit reset in each state of the transmit framer (training, mid-frame, either acknowledgement stage, the wait for the exchange, the scan and the owed replies), an SRAM closing in the cycle ``single`` rises, an SRAM reopening with a write token on its way, a duplicate request frame across an epoch change, and a token meeting lane entries. It found no fault in these cases apart from R20 to R23. Three points need a note.

- A transmit reset cannot make a held acknowledgement into an exchange, because the framer's reset lasts at least three cycles and ``note_q_current`` falls in the first. A reset of one cycle would meet the case of R21.
- A duplicate of another epoch sets no nak. This follows the interface document, but the specification's list of discards that count includes a frame whose epoch is another, so that list should name the exception.
- The transmit framer's window check is skipped while framing is stopped, so an acknowledgement held through a transmit reset is applied without that check. The transmit framer testbench's ``+treset`` case forces a transmit reset of three cycles at chosen offsets from an acknowledgement whose frame reuses the acknowledged tags, and the map's own checks pass on the head and fail on a copy of the framer that drops the held note.

The shell lock's netlist rules were read. Every LUT they insert is a buffer of one input or a constant, so the logic is unchanged, and the routed crossing and hold checks take their paths from the nextpnr report and the SDF, which contain those LUTs. The rules treat data inputs only. That clock enables and resets need no rule rests on the identical shells of run ``pnr-r9``.

The newest change, in which the hash lanes and the token register send their banks decoded (``enq_hit``, ``tok_hit``), was proven equivalent to the decode it replaced. An induction from a reset shows that each hit vector equals the decode of its bank and valid flag, and a sequential equivalence check with state matched by name shows the dispatch equal to the dispatch of the commit before, for 60-bit and 4-bit keys (``tests/cases/bank_hits/run.sh``, about 25 minutes). The check failed as it should with the token's one-cycle ready rule removed, and the induction failed with the lane's valid dropped from its decode and with the token's bank taken from the wrong register.

Besides the equivalence check, the route testbench of R20 and R22 and the transmit framer testbench of R21, R23 and the held notes, the review ran the tag map and dispatch unit testbenches of ``make test``, which passed on the head. It did not read the bank queues and head stores beyond the equivalence check, the receive framer outside its sequence, drain and nak rules, the shell lock's placement and comparison scripts, the SRAM ports or the floorplan. It ran no top-level scenario, CI, synthesis or place and route.

Review of the bank queues
~~~~~~~~~~~~~~~~~~~~~~~~~

A fifth review read the bank queues (``le_bank_queue``, ``le_bank_queue_head``), the input stage, tails and admission of ``le_dispatch``, the grant block and the picker against the specification, together with the token register of ``le_core`` and the advance rule of the unpack stage and hash lanes. It worked these cases cycle by cycle: a request entering an empty queue, granted in c + 3 and fetched in c + 5; two lookups of one bucket from both lanes in one cycle and from consecutive cycles, sharing a fetch; a full queue and the stall of the lanes; a token waiting for one place, never flagged and fetched at least five cycles after its take; a core reset of one cycle with entries in the stage, the quarter registers and the fetch registers; the two-entry stall rule with pairs popped; pops of one bank in adjacent cycles; and the pointers, the tag RAM addresses and the stamps across their wrap. It found no case in which the queues lose, repeat, reorder or tear an entry, overflow, deadlock or fall below the specification's rates. The one finding is R24. The specification's entry widths were also corrected from 94 and 138 bits to the 98 and 142 bits that the RTL holds.

The review also ran directed top-level scenarios (run ``review-queues``). The full L2 rate with 72 M/s of it on two keys of one bank and the rest on the other banks reached 120.02 M/s with a worst latency of 1,474 ns, and it is now ``l2-hot2-mixed`` of the release set. A core reset with two keys of one bank offered at the full L2 rate answered every request once, and it is now ``l2-hot2-core-beyond`` of the reset set. In that saturated case the hot bank's head store never held more than 11 entries and the lanes were stalled in 47 of 35,409 cycles, so the wait of about 0.9 us that the outstanding limit sets was not spent in the bank queue as the per-bank limit section describes. Where it was spent was not found. The review did not read the route, the response merge, the bank's match logic, the update engine beyond its token requests, or the link, and it made no formal check of the queues and no synthesis or place and route.
