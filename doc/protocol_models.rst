Protocol models
===============

Two protocols were model-checked with rumur before their RTL was written: the link's sequence, acknowledgement and retrain rules (``model/murphi/link.m``) and the bank pipeline from queue to SRAM (``model/murphi/bank.m``). The reset exchange of the dual-clock queue (``model/murphi/fifo.m``) was modelled from its RTL equations. Each model is run at the smallest size at which requests collide, and at a few such sizes where one size would not finish within five minutes. ``make model`` builds and runs them all, together with copies of each model that carry a seeded bug, through ``model/murphi/run.sh``. The script fails if a tool is missing, if rumur reports an error, a violated invariant, a deadlock or an unhit cover, if a verifier does not finish within 300 s, or if a seeded bug is not caught with its expected message.

Link model
----------

The model has both ends of the link. The host sends request frames and keeps them for replay, and it reuses a tag once its reply has arrived and the cumulative acknowledgement covers the reply's frame, choosing any free tag, so a last-in first-out free list is included. It takes reply frames in order and also ahead of a gap, and names an open gap in every request header. The device's receive side checks sequence numbers and feeds the core, the core answers each request, and the transmit side frames replies, keeps them for replay, repairs the frames a ``nak`` names and owns the outstanding-tag map. Each direction's wire is a short FIFO that can lose or corrupt a frame. Acknowledgements, with the host's ``nak`` and gap, and accepted tags cross from the receive side to the transmit side through one ordered queue, with one waiting acknowledgement note in front of it. The receive side's last good sequence number crosses by handshake, so the acknowledgement in a reply header can lag by one frame. The core and the transmit FIFO are modelled together as one unordered bag, so replies can leave in any order.

+----------------------+-------------------------------------------------------------+
| Check                | Meaning                                                     |
+======================+=============================================================+
| custodian            | every outstanding request is held by the host's replay      |
|                      | buffer, the ordered queue, a reply frame, or the map while  |
|                      | an answer is still owed                                     |
+----------------------+-------------------------------------------------------------+
| one reply            | the host never receives a second reply for a request, nor a |
|                      | reply of an earlier use of its tag, apart from the error    |
|                      | reply that it discards after a retrain                      |
+----------------------+-------------------------------------------------------------+
| no stale hit         | no hit of a request accepted before a retrain reaches the   |
|                      | host after that retrain                                     |
+----------------------+-------------------------------------------------------------+
| order                | a request frame accepted by the device, or a reply frame    |
|                      | taken by the host at the expected number or ahead of a gap, |
|                      | is exactly the frame its sender holds at that number, and   |
|                      | no acknowledgement covers a reply frame before the host has |
|                      | taken every frame up to it                                  |
+----------------------+-------------------------------------------------------------+
| window               | every acknowledgement lies inside its sender's window       |
+----------------------+-------------------------------------------------------------+
| map                  | a tag is never set twice, and an acknowledgement never      |
|                      | clears a tag that is not set                                |
+----------------------+-------------------------------------------------------------+
| held tag             | a tag that the host keeps back for a gap is still in the    |
|                      | map with the use the host was answered for                  |
+----------------------+-------------------------------------------------------------+
| duplicate            | a frame taken for a duplicate by its number, in either      |
|                      | direction, repeats a frame already taken, and no other      |
|                      | frame is taken for one                                      |
+----------------------+-------------------------------------------------------------+
| loss answered        | once the device has discarded a bad request frame that is   |
|                      | no duplicate, or a frame after a lost one, the host never   |
|                      | needs its timeout to resend the lost frame, and once the    |
|                      | transmit side has applied the header that the host sends    |
|                      | for its present gap after the hold, the device never needs  |
|                      | its replay timeout to resend the expected frame             |
+----------------------+-------------------------------------------------------------+
| hold                 | a frame that the host has taken from a repair is not        |
|                      | repaired again before the hold ends                         |
+----------------------+-------------------------------------------------------------+
| copy                 | a frame whose repair was lost is not repaired again while   |
|                      | its other copy is due or on its way, and the frame of a     |
|                      | copy that is due is still outstanding                       |
+----------------------+-------------------------------------------------------------+
| run                  | the next frame of a run, or of the last run while the hold  |
|                      | lasts, lies between the oldest unacknowledged frame and the |
|                      | next frame number                                           |
+----------------------+-------------------------------------------------------------+
| deadlock             | some rule can always change the state                       |
+----------------------+-------------------------------------------------------------+

Twenty covers make sure that the interesting cases are reached: a tag reused before its request frame is acknowledged, one frame that both clears and sets a tag, an exchange that owes an error, an error reply reaching the host, a stale reply dropped by the framer, a duplicate discarded, a request frame after a lost one discarded, a reply frame taken ahead of a gap, a tag answered ahead of a gap released once the gap fills, a repair sent, a repair run of two frames, a repair suppressed by the hold, a repair's copy sent, the copy of a lost repair sent, a copy given up for the run's next frame, a repair lost with its copy and repaired again, a run cancelled by a later acknowledgement, a run shortened by an acknowledgement, a ``nak`` and gap queued again after ``NAK_AGAIN``, and a second reply discarded after a retrain. No configuration reaches the shortened run, as explained under the link rules.

The model compares a run's next frame with an acknowledgement by their distances from the oldest unacknowledged frame, and the RTL in 8 bits, as 0 to 15 frames ahead of the frame after the acknowledgement or 1 to 16 behind it. The run check keeps the run's next frame inside the window, so the two comparisons agree.

+-------------------+-------+-----------+-----------+------------+----------+--------+
| Run               | Tags  | Sequence  | Wire      | Retrains   | Faults   | States |
|                   |       | modulus,  | depth     |            |          |        |
|                   |       | window    |           |            |          |        |
+===================+=======+===========+===========+============+==========+========+
| ``link``          | 1     | 4, 2      | 2         | 1          | 1        | 2.8 M  |
+-------------------+-------+-----------+-----------+------------+----------+--------+
| ``link_retrains`` | 1     | 4, 2      | 2         | 2          | 0        | 0.3 M  |
+-------------------+-------+-----------+-----------+------------+----------+--------+
| ``link_tags``     | 2     | 2, 1      | 1         | 1          | 0        | 0.1 M  |
+-------------------+-------+-----------+-----------+------------+----------+--------+
| ``link_naks``     | 2     | 4, 2      | 1         | 0          | 1        | 6.6 M  |
+-------------------+-------+-----------+-----------+------------+----------+--------+
| ``link_gaps``     | 2     | 4, 2      | 1         | 1          | 1        | 8.5 M  |
+-------------------+-------+-----------+-----------+------------+----------+--------+
| ``link_rework``   | 3     | 6, 3      | 1         | 0          | 2        | 3.8 M  |
+-------------------+-------+-----------+-----------+------------+----------+--------+
| ``link_copies``   | 3     | 6, 3      | 1         | 0          | 3        | 8.0 M  |
+-------------------+-------+-----------+-----------+------------+----------+--------+

The state counts are those of run ``link-double-fault``. A fault is a lost or corrupted frame on either wire, or a request frame discarded for lack of receive buffer room. With one tag no frame is ever sent behind a lost one, in either direction, so only ``link_naks``, ``link_gaps`` and ``link_rework`` reach the cases of a gap. A repair needs a fault, because the host ignores a repeated reply frame, so ``link_retrains`` and ``link_tags`` send none. ``link_gaps`` adds the retrain and limits the host to three requests in all. Without the limit it did not finish within the time limit (31.8 M states after 300 s in run ``model-link-repair``), so ``link_naks`` stands for unbounded traffic and ``link_gaps`` for a gap that a retrain interrupts.

``link_rework`` is the smallest size at which two missing reply frames are followed by a frame held ahead of them, so that a ``nak`` names a run of two and a repair can be lost behind another loss. Two faults are the fewest with which a repair can be lost, and there the repair's copy always follows, so no lost repair is repaired again. ``link_copies`` has the same size with three faults on reply data frames, the fewest with which a repair and its copy are both lost. It has three tags and a window of three, and the host sends three requests in all. Its two faults hit reply frames only, data or idle, and the receive side's acknowledgement crosses at once. With a window of four and four requests it did not finish within the time limit (over 13 M states after 300 s with faults on data frames only), nor with a window of three and the acknowledgement lag (17.4 M states in 265 s with faults on data frames only, too close to the limit to keep).

Link rules
~~~~~~~~~~

The sequence numbers of both directions, the replay buffers and the outstanding-tag map are cleared only at configuration. No domain reset and no retrain clears them, and sequence numbers start at zero only after configuration. If the map is cleared by a transmit reset, a request whose frame was already acknowledged to the host is never answered. If the sequence numbers restart when a direction locks, the host resends a frame that the device had already accepted and the request is taken twice.

The receive side uses the header of every good frame of the current epoch, even when it discards the frame's payload for its sequence number or for lack of room, and queues it when it changes, as described below. A frame's acknowledgement goes into the queue ahead of the frame's tags, and the transmit side applies the entries in queue order. Each entry carries its frame's epoch.

A retrain of either direction stops data frames in both directions. When it ends, both ends advance the epoch, and the host resends from its oldest unacknowledged frame. Every resent frame carries the current acknowledgement, nak and epoch in its header. The transmit side sends idle frames but no data frame until its exchange. The exchange is the first acknowledgement of the new epoch taken from the ordered queue. The transmit side applies it, clearing the tags of the acknowledged reply frames, then discards every unacknowledged reply frame, continues numbering from the acknowledged frame, and owes an error reply with a zero result to every tag still in the map. The host discards any reply frame of another epoch, and the framer drops any reply of an older epoch.

The receive side accepts a data frame of a new epoch only once no request of an older epoch remains in the core. With four epoch bits this keeps at most two epochs in the core, so the epoch never returns to a value that a request in the core or an entry in the ordered queue still carries. The model's epoch has one bit, so it also holds the end of a retrain until no such request or entry is left.

Request frames are rewound. The device sets ``nak`` at the first discarded request frame after an accepted one and keeps it in every reply header until it accepts a frame again, and the host resends every unacknowledged request frame from the oldest once per acknowledgement and epoch that arrives with ``nak``. The model sets the device's ``nak`` together with the receive side's current acknowledgement, as the RTL's NAK note carries both.

Reply frames are repaired. The host takes a good reply frame of the current epoch whose number lies 1 to W - 1 ahead of the expected one, for a window of W, and records its number. It ignores a frame behind the expected one and one it already holds. Its acknowledgement stays cumulative and moves over the recorded numbers once the gap before them fills. A gap is open while the host holds a frame, and after a discarded reply frame until a newer frame arrives or an idle frame carries the expected number with nothing held. While a gap is open every request header carries ``nak`` and a gap field that names the missing frames from the expected one up to the first frame held, or the expected frame alone when none is held.

The receive side queues a header's acknowledgement, ``nak`` and gap as one note when they differ from those it queued last, and queues a repeated ``nak`` and gap again only after ``NAK_AGAIN``. While the ordered queue is full a newer header replaces the waiting note whole. The transmit side applies the acknowledgement first. On a ``nak``, if no exchange is awaited, it sends the named frames as a run, back to back, ahead of any other frame and without moving its send pointer. While the hold after its last repair lasts, the run resumes at the last run's next frame when that lies at or after the frame following the acknowledgement, and the named frames before it are skipped. Otherwise the run starts at the frame after the acknowledgement. An acknowledgement without ``nak`` past the run's next frame moves the run up to the new base and shortens it, and ends it once it covers the whole run. A run also ends when its next frame is no longer outstanding, at a timeout, at the exchange and when a retrain stops framing. Each repair is followed by a copy of the same frame, ahead of any other frame, unless the run's next frame is due, which then goes first and takes the copy's place. The copy moves nothing in the run, is dropped once its frame is acknowledged and ends with the run. The replay timeout still resends every unacknowledged reply frame from the oldest.

The shortened run is never reached. An acknowledgement without ``nak`` comes from a host whose gap is closed, and such a host has taken every frame up to the held frame that ended the named run, so its acknowledgement covers the whole run. In the RTL the shortening branch therefore only ends runs, as long as the host keeps its contract, and a ``nak`` whose acknowledgement passes the run's next frame starts a new run from its own gap field.

The hold is not counted in cycles. It starts at every repair and every copy and ends in a step of its own, which the model allows once the last repair has reached the host or been lost and the transmit side has applied every request header that the host sent before then. This is the bound that the specification argues for ``REPAIR_HOLD``. The model admits every later end, until a timeout, the exchange or a retrain clears the hold, and no earlier one. A frame that the host has taken from a repair is not repaired again before the hold ends, which the hold check confirms, and a lost repair is not repaired again while its copy is due or on its way, which the copy check confirms. A repair lost together with its copy is sent again at the first ``nak`` applied after the hold, which ``link_copies`` reaches with its third fault. The ``NAK_AGAIN`` period is also a step of its own, allowed at any time after a ``nak`` was queued.

The map is cleared by the cumulative acknowledgement only, so a tag answered in a frame ahead of a gap stays in the map until the gap fills, and the host keeps the tag back until then. If a retrain comes first, the exchange answers the tag again with status error, and the host discards that second reply and keeps the tag back until the cumulative acknowledgement covers the error reply's frame. At the epoch change the host forgets the numbers it recorded and closes its gap, because the device numbers on from the exchange's acknowledgement. Five seeded bugs break these rules. A host that frees such a tag at once reuses it while it is still in the map (``tag set twice in the map``). A run that starts at the newest frame instead of the frame after the acknowledgement, and a host that sets no ``nak`` while it holds a frame ahead, each leave the gap to the device's replay timeout (``the device timed out on a loss that the host had seen``). A host that takes the error reply after a retrain counts it as a second reply (``second reply for one request``), and a host that keeps its recorded numbers across the epoch change moves its acknowledgement over a number that the device has not sent yet (``ack outside the window``).

Four more seeded bugs break the repair run. A run that resumes at the last run's next frame after the hold has ended never sends a repair lost with its copy again, which ``link_copies`` reaches with its third fault (``the device timed out on a loss that the host had seen``). Without the skip of the hold, a ``nak`` sent before the host took a repair has that frame sent again (``frame repaired again after the host took its repair``, in ``link_copies``, since at two faults the copy check meets it first), which costs only a frame but is what the hold exists to prevent. A host that takes a frame it already holds answers its tags twice (``second reply for one request``). A run whose next frame is not moved up when an acknowledgement passes it leaves the window (``the run's next frame lies in the window``), and in the RTL its live flag would then end the run, which the next ``nak`` starts again. Two seeded bugs break the copy. A framer that sends no copy repairs a lost repair again at the first ``nak`` after the hold, and a copy that neither counts as a repair on its way nor marks the headers in flight lets the hold end before the host has taken it, so a ``nak`` sent before then has the frame repaired again. Both fail the copy check (``lost repair repaired again``).

An acknowledgement outside the window from the oldest unacknowledged frame minus one to the newest sent frame is a protocol error. A window smaller than the sequence modulus (16 of 256) keeps it from happening.

The receive side sets nak for the first discarded request frame after an accepted one, unless that frame is a duplicate, which is a good frame whose number lies 1 to W behind the expected one for a window of W. A duplicate neither sets nak nor uses up the nak of a later discard. A frame arrives between W behind and W - 1 ahead of the expected number, so the rule needs a modulus of at least twice the window, and the model runs at a modulus of 4 for a window of 2 and of 6 for a window of 3. At a modulus of 3 a frame one ahead of the expected number reads as two behind and is taken for a duplicate. Without a nak for a frame after a lost one, or with a duplicate that uses up the nak, the lost frame waits for the host's timeout. Each of these three is a seeded bug. The earlier rule, which also set nak for a duplicate, breaks no check, because a nak only adds resends. Its cost is in the rate, which the simulations measure.

Link model limits
~~~~~~~~~~~~~~~~~

Liveness is not checked, because rumur's liveness proof was far too slow at these sizes. Deadlock detection and the custodian invariant stand in for it, and they do not exclude a livelock in which a request is held forever. The loss check is a bounded stand-in for the ``nak``'s part of it. At the host it counts a timeout as needed only when the host has nothing left to send and no ``nak`` that would rewind it is on its way, and only for a loss the device saw before its ``nak`` last rewound the host. At the device it counts a timeout as needed only when the transmit side applied the header that the host sends for its present gap after the hold had ended, and has sent no repair of the expected frame since. A timeout in any other state is allowed and counts as nothing. The host rule under which an idle frame numbered ahead of the expected one opens a gap came after the model and is not in it. The case it fixes, the two newest reply frames lost, ends in a timeout with no gap open, which the loss check allows, so the model did not find it.

Idle frames and timeouts are taken only while both wires are empty, which models a timeout longer than the round trip. The host's idle frames are also taken while reply frames are on their way if its gap is open, so that its ``nak`` can cross a repair. The hold and the ``NAK_AGAIN`` period are steps without a length, as described under the link rules, so a hold too short for the round trip is outside the model, and a hold that restarted at every suppressed ``nak`` could not be told from the correct one. A run is at most two frames long in ``link_rework`` and one frame in the other configurations, so the gap field's limit of 8 frames and a second gap behind the first, which needs a window of four, are not reached. ``link_rework`` has no retrain, faults on reply frames only, no acknowledgement lag and three requests in all, so a repair run interrupted by a retrain is checked only at a window of two in ``link_gaps``. In ``link_naks`` duplicates come from the host's timeouts and rewinds, as it has no retrain, so a duplicate after a retrain followed by a loss, the case of the simulations, is checked only in the link unit testbench. Two tags were checked with a window of one and a retrain but no fault, with a window of two and a fault but no retrain, and with both but no more than three requests.

Whether the hold, ``NAK_AGAIN`` and the repeated ``nak`` in every header cost reply rate is a question the model cannot answer. Frames of an older epoch arriving after a retrain are an error in the model rather than a handled case, and the way both ends agree on the new epoch is taken as given. Counts are far below those of the device (one to three tags instead of 144 outstanding, a window of two or three instead of 16, one reply per frame instead of 22).

Link testbench cases
~~~~~~~~~~~~~~~~~~~~

+------------------------------+-------------------------------------------------+-------------------------------+
| Case                         | Stimulus                                        | Expected outcome              |
+==============================+=================================================+===============================+
| ``l2-treset-after-ack``      | transmit reset after a request's frame is       | exactly one reply per tag,    |
|                              | acknowledged to the host and before its reply   | that request with status      |
|                              | is framed                                       | error                         |
+------------------------------+-------------------------------------------------+-------------------------------+
| ``l2-treset-before-ack``     | transmit reset after a request frame is         | the resent frame is discarded |
|                              | accepted and before its acknowledgement reaches | as a duplicate, exactly one   |
|                              | the host                                        | reply per tag                 |
+------------------------------+-------------------------------------------------+-------------------------------+
| ``l2-retrain-reuse``         | a retrain with requests outstanding, then the   | one error reply for the old   |
|                              | host's first frame reuses a tag answered with   | request and a normal reply    |
|                              | error                                           | for the new one               |
+------------------------------+-------------------------------------------------+-------------------------------+
| ``l2-double-retrain``        | two retrains back to back while a request waits | the request is answered with  |
|                              | in a stalled bank                               | status error, never a hit     |
+------------------------------+-------------------------------------------------+-------------------------------+

Bank model
----------

The bank model runs the core cycle by cycle, with the SRAMs on their own clock. One bank queue feeds the picker, which grants the head, together with the next entry when that entry carries the same-bucket flag. A fetch reads or writes the bucket, the result passes two match stages, and at the route stage every lookup becomes one SRAM item (a read for a hit, a pass for a miss) while a write token's result word enters both SRAM queues. Each SRAM serves its queue in order, and its returns reach the core through a clock crossing, so the core sees them an arbitrary time later. The update engine runs one insert or delete at a time with a read token and a write token, and it waits for both SRAMs to acknowledge an insert's write. Two keys share one bucket of one way, so a delete and a re-insert of the other key reuse the same slot and the same result word. An SRAM reset and a core reset can each fall anywhere once.

The paired configuration adds a second bank, whose fetch can join each grant with up to two lookups, all misses, so one cycle's grant carries up to four items. An SRAM reset there closes its SRAM for any number of cycles before it reopens. The route pushes at most one pair entry of two items into each open SRAM per cycle, and only into an SRAM whose room was checked at the items' grant. While an SRAM is closed or misses the pending write, a grant carries at most two items and only the other SRAM's room is checked. A lookup that finds no place at the route is answered there with status error.

+----------------------+-------------------------------------------------------------+
| Check                | Meaning                                                     |
+======================+=============================================================+
| bucket               | every lookup compares against the bucket as it stands at    |
|                      | the lookup's place in the queue                             |
+----------------------+-------------------------------------------------------------+
| record               | every SRAM read returns the result word that the lookup's   |
|                      | own fetch saw, never an older or newer one                  |
+----------------------+-------------------------------------------------------------+
| mirrors              | both SRAMs hold the same word whenever no write is pending  |
+----------------------+-------------------------------------------------------------+
| table                | the SRAM word is the table's result whenever no write is    |
|                      | pending                                                     |
+----------------------+-------------------------------------------------------------+
| overflow             | no SRAM queue is pushed while full                          |
+----------------------+-------------------------------------------------------------+
| answered             | every granted lookup is answered exactly once, by an SRAM   |
|                      | return or at the route                                      |
+----------------------+-------------------------------------------------------------+
| cap                  | a lookup granted while an SRAM was closed or missed the     |
|                      | write finds a place at the route                            |
+----------------------+-------------------------------------------------------------+
| deadlock             | some rule can always change the state                       |
+----------------------+-------------------------------------------------------------+

The record check is stricter than the interface, which allows the old or the new result of a lookup's own key. The answered check counts lookups from their grant, so it holds at every state in which the pipeline and both SRAM queues are empty. Seven covers make sure that the races are reached: two lookups sharing a fetch, a read served after its slot was rewritten, an SRAM read aborted by a reset, a mirrored write replayed, a core reset with a write pending, four items granted in one cycle, and a lookup answered at the route. The first configuration cannot reach the last two.

+---------------+----------------------------------------------------------+------------------+
| Run           | Size                                                     | SRAM reset       |
+===============+==========================================================+==================+
| ``bank``      | 2 keys, 3 results, queue 2, SRAM queues 3, one bank      | instant          |
+---------------+----------------------------------------------------------+------------------+
| ``bank_pair`` | 1 key, 2 results, queue 2, SRAM queues 3, a second       | held             |
|               | bank of up to two lookups per grant                      |                  |
+---------------+----------------------------------------------------------+------------------+

Both runs have one SRAM reset and one core reset.

Bank rules
~~~~~~~~~~

Update tokens never set or accept the same-bucket flag. A write token writes the bucket in its fetch cycle and takes the bank's fetch slot. Its result word enters both SRAM queues in one cycle at the route stage, behind every lookup fetched before it and ahead of every lookup fetched after it. A delete writes only the bucket.

A mirrored write is pending from its write token's fetch until both SRAMs have acknowledged it, and the pending record is held outside the core reset. No read goes to an SRAM that misses the pending write, which is an SRAM whose copy of the write was aborted by its reset or lost in a core reset and has not yet been queued to it again. While the write still travels the pipeline it misses no SRAM, because every later read is behind it. After a core reset both SRAMs miss the write, so no lookup is granted until the replay is queued to at least one of them. The specification's stricter form, which waits for both, is also safe.

The core learns of an SRAM reset before that SRAM's request queue takes anything new. It takes the replay decision at that moment, not when the aborted write's return arrives, and it ignores that return. A read or pass aborted by an SRAM reset is answered with status error.

The picker grants only when each SRAM queue that can take reads has room for the batch, for the fetch ahead of it, and for one replayed write, and a batch goes only to those queues. While an SRAM is closed or misses the pending write, a cycle's grant carries at most two items, because the route pushes at most one pair entry into each SRAM per cycle. Without this cap a lookup granted after the close finds no place at the route. A lookup granted before the close that finds no place is answered with status error there. Without that answer its tag is never answered, since an SRAM reset starts no retrain. The update engine starts a command only when no mirrored write is pending.

Bank model limits
~~~~~~~~~~~~~~~~~

The model has one bank with a table, so the picker's age order is not exercised, and the second bank of the paired configuration only offers misses that compete for SRAM places. The core learns of an SRAM reset and the SRAM aborts its queue in one step, so the cycles between the port's close and the start of its abort, in which the port may still serve items pushed before the close, are argued in the specification and checked in simulation rather than here. The route's answer queues have no depth limit in the model. The bucket has one way, and its write is atomic by construction, so a torn bucket is not modelled. Only insert and delete are issued, and the result word's code and the bucket parity are left out. Lookups arrive at most one per cycle, the bank queue holds two entries and each SRAM queue three. Lookups dropped by a core reset are not followed, since the link's tag map answers them. Liveness is not checked beyond rumur's deadlock detection.

Bank testbench cases
~~~~~~~~~~~~~~~~~~~~

+--------------------------------+-----------------------------------------------+--------------------------------+
| Case                           | Stimulus                                      | Expected outcome               |
+================================+===============================================+================================+
| ``l2-hot-delete``              | a delete of a hot key while its lookups       | every lookup after the write   |
|                                | arrive every cycle, some of them paired       | token misses, none hits the    |
|                                |                                               | deleted key                    |
+--------------------------------+-----------------------------------------------+--------------------------------+
| ``l2-delete-reinsert``         | a delete and a re-insert of the same slot     | each lookup returns the old or |
|                                | with another key, under lookups of both keys  | the new result of its own key  |
+--------------------------------+-----------------------------------------------+--------------------------------+
| ``l2-core-reset-mid-insert``   | a core reset after an insert's bucket write   | lookups of the key return the  |
|                                | and before its SRAM write                     | new result, and both SRAMs     |
|                                |                                               | read back equal                |
+--------------------------------+-----------------------------------------------+--------------------------------+
| ``l2-sram-reset-mid-insert``   | an SRAM reset while an insert's write waits   | no lookup fetched after the    |
|                                | in its queue, under lookups of the key        | write token returns the old    |
|                                |                                               | result, and both SRAMs read    |
|                                |                                               | back equal                     |
+--------------------------------+-----------------------------------------------+--------------------------------+

Reset exchange model
--------------------

A reset of either side of ``le_async_fifo`` empties the queue through a four-phase handshake in each direction. Each side sends its request and answer flags to the other through a two-flop synchronizer, and it clears its own pointer while it sees the other side's request, or while it requests and sees the other side's answer. The registers below are updated at every edge of the side's own clock, from the side's reset level and the two flags it sees.

+--------------+----------------------------------------------------------------------+
| Register     | Next value                                                           |
+==============+======================================================================+
| ``pending``  | no request, reset or pending, and the other side's answer still seen |
+--------------+----------------------------------------------------------------------+
| ``request``  | once raised, held during reset and until answered, and raised at     |
|              | reset or pending once the other side's answer is no longer seen      |
+--------------+----------------------------------------------------------------------+
| ``answered`` | request, and answered before or the other side's answer seen         |
+--------------+----------------------------------------------------------------------+
| ``answer``   | the other side's request seen                                        |
+--------------+----------------------------------------------------------------------+
| ``settle``   | three-bit shift of "either of the other side's flags seen"           |
+--------------+----------------------------------------------------------------------+
| ``blocked``  | reset, pending, request, answer, either flag seen, or settle         |
|              | non-zero                                                             |
+--------------+----------------------------------------------------------------------+

The model takes every edge of either clock as one step, in any order, so either clock may stop for any number of the other's edges. At each edge the environment chooses the reset level that the side's reset synchronizer presents until its next edge, and whether a write or read is asked for. The first stage of each flag synchronizer takes a change at the first edge after it, or resolves to the old value and takes it at the second, so a flag arrives at the second or third edge and the two flags of one side may arrive an edge apart. By default a flag may also pass both stages at the first edge, which no two-flop synchronizer does, so that the settle time is checked with a margin. A pointer is a binary count modulo twice the depth. Its synchronized copy may take the value of the other side's previous edge instead of the current one, and the first sample after a clear from a non-zero value is torn, which stands for any mix of the old and new Gray bits. The write side keeps its room flag and the read side its valid flag as in the LUT storage branch, each registered from the copy. Words carry a ghost status (empty, current or stale) instead of data.

+--------------+--------------------------------------------------------------+
| Check        | Meaning                                                      |
+==============+==============================================================+
| clear        | a pointer is cleared from a non-zero value only while the    |
|              | other side is in reset or its blocked flag is set            |
+--------------+--------------------------------------------------------------+
| settled copy | the write side computes its room, and the read side its      |
|              | valid flag, only from a copy taken since the other pointer's |
|              | last clear, never a torn one                                 |
+--------------+--------------------------------------------------------------+
| fresh word   | a word written before a read reset is never read after it,   |
|              | and one written before a write reset is read only at the     |
|              | first four read edges after it                               |
+--------------+--------------------------------------------------------------+
| lost word    | a word still unread when the write pointer clears, including |
|              | one written at that edge, is never read                      |
+--------------+--------------------------------------------------------------+
| overflow     | no write into a slot that holds an unread word, and no read  |
|              | of an empty slot                                             |
+--------------+--------------------------------------------------------------+
| bound        | once both resets stay low, both sides are open after 28      |
|              | rounds in which each clock ticked at least once              |
+--------------+--------------------------------------------------------------+
| liveness     | from every state, a state with both resets low and both      |
|              | sides open can be reached                                    |
+--------------+--------------------------------------------------------------+
| deadlock     | some rule can always change the state                        |
+--------------+--------------------------------------------------------------+

The four read edges of the fresh-word check are the latest at which the read side can still act on a decision taken before the write side's request reached it, a late synchronizer stage included. They allow reads of old words before the read side has seen anything of the exchange, and with three edges the check fails on the RTL's equations. The bound is checked on every path, whatever the clock ratio and synchronizer timing, and it is exact, as 27 rounds fail. Ten covers make sure that the races are reached, among them a write and a read at the edge of a clear, a request that waits for the old answer to fall, a reset held after the answer, both sides requesting at once and a torn pointer sample.

+--------------------+--------+-------------------+--------------------+
| Run                | Depth  | Flag arrival      | Rounds bound       |
+====================+========+===================+====================+
| ``fifo``           | 2      | edge 1, 2 or 3    | none               |
+--------------------+--------+-------------------+--------------------+
| ``fifo_rounds``    | 2      | edge 1, 2 or 3    | 28                 |
+--------------------+--------+-------------------+--------------------+
| ``fifo_two_stage`` | 2      | edge 2 or 3       | none               |
+--------------------+--------+-------------------+--------------------+
| ``fifo_deep``      | 4      | edge 2 or 3       | none               |
+--------------------+--------+-------------------+--------------------+

Reset exchange rules
~~~~~~~~~~~~~~~~~~~~

The requester waits until the answer to its last request has gone before it raises a new one. Without that wait it takes the old answer for the new one, drops its request before the other side has seen it, and a word written before its reset is read after the exchange. A request held only while the reset lasts, not until the answer, fails the same way. A side that clears its own pointer at its reset, without waiting for the answer, lets the other side take a copy from before the clear. A write side that ignores its room flag, or a read side whose valid flag skips the pointer compare, fails the overflow check.

The settle time covers a flag that arrives ahead of the pointer. With flags at the second or third edge no settle is needed, because the answering side's own answer register follows the request it sees by one edge and holds it blocked for the edge by which a torn pointer sample can trail the flag. With a flag at the first edge two settle edges are the fewest that pass, so the design's three leave one edge of margin. The ``answer`` term of the blocked flag changes no reachable state, as the flag seen and the settle time already cover it.

Reset exchange model limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A torn pointer sample lasts one edge, so metastability that outlasts a clock period is not modelled. The read side is modelled on the LUT branch's valid flag. The block RAM branches take the copy at the same edges, but their read and output registers are not modelled, nor is the width of the data or the Gray conversion. The reset synchronizers themselves are outside the model. Depth is two words, or four with the two-stage flag timing, against 16 in the design.
