Design review
=============

The plan was reviewed before any design work, with the requirements as the only
other input. Concrete cases were worked through it step by step, its budgets
were recomputed, and only faults that could be shown with a failing case were
kept. Rows R1 to R9 are those faults. A second review of the corrected plan
found the faults in rows S1 to S6. The plan has been corrected for every row.
Rows F1 to F8 are faults of the design found after RTL freeze. Rows E1 to E4
and N1 to N8 belong to release 1.1, and rows G1 to G3 and H1 to H4 to release
2.0 (see the sections below).

The last column is the plan of tests. It names the testbench run
(``test=NAME``) or project script that is to show each fix. The case names
within ``test=review``, ``test=review2`` and ``test=flow`` follow the row IDs in
lower case, and two further cases are named by what they do.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Planned test or run
   * - R1
     - A coincidence packet waits 5.2 us behind 404 words of a coincidence
       FIFO at 79 %, below every threshold. At the next node it matches an
       unrelated event one 4.096 us period later in the same 4 ns bin, a false
       pair.
     - serious
     - Events and packets carry an age in 64 ns units from the event's arrival
       at its sensor port, advanced by residence and a link allowance.
       Coincidence packets older than the match limit are dropped and counted,
       also at the head of a held lane, and local events retire at the
       retention age. Both limits are at most 3.5 us.
     - ``test=review`` r1: a packet delayed past 4.096 us against an event in
       the aliased bin gives no match and one expiry count.
   * - R2
     - Two packets match one local event in close succession. The second tag
       write cannot see the first, so the event becomes both sender and holder
       and ends in two pairs.
     - serious
     - A match-state array of one flop per history slot is read in the compare
       cycle and written at the tag stage, with a bypass for back-to-back hits.
       The first match owns the event. A later one is counted as multiple and
       starts nothing.
     - ``test=review`` r2: two matching packets for one event, back to back
       and some cycles apart.
   * - R3
     - The sender's CDP is delayed past the holder's time-out, so the holder
       sends its own CDP. The two CDPs cross, each reaches a node that holds
       the named event, and the pair is formed twice.
     - serious
     - A node that has sent a CDP for an event joins an incoming CDP for it
       only if its own event is the earlier one (lower node number on a tie),
       and otherwise drops it without a count. The holder time-out is shorter
       than the retention age less the largest ring latency that the match
       limit allows.
     - ``test=review`` r3: a pair seen by both sides, by the sender only, by
       the holder only and with crossing CDPs, each giving exactly one true
       pair.
   * - R4
     - With one occupancy figure per node, node A's coincidence FIFO and node
       B's pair FIFO both stay above 80 %. A's ``txd`` waits for B and B's
       ``txu`` waits for A, so neither drains, acquisition never resumes and a
       drain never ends.
     - serious
     - The two channels are flow-controlled as separate networks. Status on
       each lane carries the fill of the FIFO that the neighbour's lane feeds,
       and a lane holds only on that figure. The largest fill, pending-pair
       buffer included, drives only the acquisition stop. A held coincidence
       lane still drops expired packets, and the drain does not wait for the
       TX FIFOs.
     - ``test=flow``: both lanes congested and held from the neighbour side.
       Both drain, acquisition resumes and a drain is acknowledged.
   * - R5
     - The pair FIFO passes 80 % (205 of 256 words) just after a status
       packet. The next periodic status can be 256 words away, while the
       neighbour fills the 51 free words in 0.65 us, and the receive FIFO then
       overruns without a count.
     - serious
     - A status packet also goes at the next packet boundary whenever a fill
       crosses 80 % or 10 %. The round trip to the neighbour's hold fits in 51
       words for the link latency bounded in the integration notes (Link
       latency and flow control). Words dropped at a full buffer are counted.
     - ``test=flow``: pair packets at line rate into a node whose pair lane is
       held. No overflow within the stated link latency, counted drops beyond
       it.
   * - R6
     - The throughput run sends one coincidence packet with hops left per core
       cycle at nominal ``clk_tx``. Forwarding needs two TX FIFO words per
       packet and the lane drains 0.32 packets per core cycle, so the lookup
       waits and ``packet_interval_cycles`` settles near 3.
     - serious
     - The lookup pipeline never waits for forwarding. A forwarded packet that
       finds no room in the TX FIFO is dropped and counted. The throughput run
       raises ``clk_tx`` together with the receive clocks.
     - ``test=throughput``, which prints ``event_interval_cycles`` and
       ``packet_interval_cycles`` and reads the drop counters.
   * - R7
     - ``rst_sns_n`` falls while the core reads beat 6 of a published event,
       and the crossing pointers are cleared, so that event and those behind
       it reach no outcome. A ``clk_tx`` relock clears the TX FIFOs, and a
       half-sent pair packet resumes at word 4, which is framed as a header.
     - serious
     - Crossing pointers and their synchronized copies, configuration and
       counters are reset by ``por_n`` alone. The sensor side publishes whole
       events, each TX lane commits its read pointer per packet and resends a
       cut packet whole, and a receiver writes only whole packets with a good
       CRC. Everything discarded is counted by kind.
     - ``test=resets``: each domain reset alone mid-event, mid-packet and
       mid-read, with every event reconciled and an access in the first cycle
       after each reset. Its case ``core_reset_in_copy`` asserts a core
       reset at each successive core edge around the copy of a forwarded packet
       from ``rxd`` to ``txu``.
   * - R8
     - ``rst_core_n`` alone in mid-traffic leaves an even bin valid for slot
       120 while the history restarts at slot 0, so a packet in that bin
       4.096 us later tags an unrelated slot. A drained stop also clears the
       configuration, and reprogramming it takes longer than the 64 cycles
       allowed for a restart.
     - serious
     - Configuration and counters are reset by ``por_n`` only. An index-dirty
       flag, set by ``por_n`` and by insertion and cleared by a completed drain
       or sweep, makes an undrained restart sweep both banks (256 cycles). SRAM
       enables are held low while ``scan_en`` is high.
     - ``test=resets``: no false match after an undrained core reset.
       ``test=clockstops`` and ``test=review2`` r8: a drained stop is back in
       service within 64 cycles without reprogramming.
   * - R9
     - Counting cells and macros over the whole core, as sign-off does, the
       first outline of 2.07 by 1.66 mm gave 51.7 % against 53 %. The cell
       estimate left out the clock tree, hold buffers and tie cells.
     - minor
     - Utilization is cells plus macros over the core less the keep-out,
       measured by a project script. The estimate adds tree, hold and tie
       cells (about 38,000 placed at 16 counts per cycle), and
       ``COUNTS_PER_CYCLE`` is set from the first synthesis.
     - Utilization script, and the cell count of the first synthesis recorded
       in ``runs/``.
   * - S1
     - ``rst_sns_n`` is asserted and released while the front end is at beat 5
       of an event. The port takes beat 6 as beat 0, so that event and every
       later one are split out of step.
     - serious
     - Input ``sns_first`` marks beat 0. After a sensor reset, beats are
       discarded until ``sns_first``, and the interrupted event is counted.
       ``sns_first`` at any other beat is a counted framing error, the partial
       event is dropped and a new one starts at that beat.
     - ``test=resets`` (sensor reset mid-event), ``test=review`` s1
       (``sns_first`` at a wrong beat).
   * - S2
     - ``rst_sns_n`` falls just before a ``clk_sns`` edge while beat 11 is
       written and the event count is about to advance. The asynchronous clear
       moves the SRAM address and the count's next state inside their setup
       windows, so a published event is overwritten or the surviving count
       takes a wrong value.
     - serious
     - State that survives a domain reset is reset by ``por_n`` only. A domain
       reset clears only the port handshake outputs asynchronously, and all
       other state of the domain resets synchronously through a two-flop
       synchronizer. ``rst_<domain>_n`` is held low for at least 4 cycles of
       the running clock after the clock returns.
     - ``test=clockstops`` and ``test=resets`` on RTL and the final netlist,
       ``test=review2`` s2, and the crossing and recovery and removal checks of
       sign-off.
   * - S3
     - A receiver commits a 6-word packet at once, so its published Gray
       pointer jumps by 6 and changes several bits. A core synchronizer
       sampling during the change can take a pointer that was never written
       and read words not yet stored. The input buffer's address jumps by 12
       per event alike.
     - serious
     - A published Gray pointer steps one count per source cycle toward the
       committed position, and the consumer starts a packet only when all its
       words are published. The input buffer crosses an event count (mod 64)
       separately from its address (slot mod 21, address slot*12 + beat).
     - ``test=workload`` and ``test=clockstops`` with packets of every length
       back to back, ``test=review`` s3, and the crossing check of sign-off.
   * - S4
     - A CDP for a module that has just been removed is forwarded by every
       node, because none is its destination and nothing ages it. It circles
       the ring for ever and takes lane time from every pair packet.
     - serious
     - CDP age advances at every node by residence and the link allowance,
       saturating. A CDP older than the retention age is dropped and counted.
     - ``test=review`` s4: a CDP for an absent node is dropped and counted
       once past the retention age.
   * - S5
     - ``pm_stop_req`` arrives while a coincidence packet taken from the
       ``rxu`` FIFO is being forwarded. ``pm_stop_ack`` rises, and the core
       clock is gated and ``rst_core_n`` asserted before the packet reaches
       the TX FIFO, so it is neither sent nor counted.
     - serious
     - The drain stops reading both receive FIFOs, finishes and publishes
       every packet already taken, and keeps forwarding stopped until the core
       restarts. ``pm_stop_ack`` rises only after those packets are published.
     - ``test=clockstops`` (core stops under traffic, every packet
       reconciled), ``test=review2`` s5.
   * - S6
     - An event waits at the sensor port while ``sns_ready`` is low, or a
       coincidence packet waits in the ``rxu`` FIFO through a core stop of
       several microseconds. Neither wait enters the age, so the packet can
       match an event in the aliased bin after the restart, as in R1.
     - serious
     - The port wait is measured in 64 ns units (saturating at 63) and added
       to the event age. Coincidence packets in the ``rxu`` FIFO when the
       core leaves reset are dropped and counted.
     - ``test=clockstops`` and ``test=review2`` s6 (core stop with packets
       queued), ``test=review`` s6 (wait at the sensor port) and its case
       ``port_hold_retention`` (events held at the port below, near and above
       the retention age and past 63 units).
   * - F1
     - An undrained core reset in the middle of traffic falls while two close
       records wait in the walker places behind a sender whose CDP waits for
       the pair FIFO, while a forwarded coincidence packet is between E1 and
       its commit (already counted in ``CO_FWD``), while a CDP addressed here
       waits for its join or is in its lookup, or while an ``rxd`` pair is
       dropped for lack of room. The first three are lost without a count and
       the last is counted in ``PR_FWD_DROP`` and again in ``RXD_FLUSH``, so
       offered events and packets no longer balance the counters.
     - serious
     - ``CO_FWD`` and ``CO_LOCAL_SENT`` count at the commit and an ``rxd``
       drop counts when its packet leaves the FIFO. At the first edge of the
       reset the closes in the walker places are added to ``EV_RESET_LOST``,
       the forwarded coincidence packets not committed to ``RXU_FLUSH`` and
       the CDPs addressed here whose outcome is not counted to ``RXD_FLUSH``.
       ``CDP_SENT`` and ``PAIR_FORMED`` also count at the commit, a true pair
       in the write port at the reset adds to ``RXD_FLUSH``, and an own drain
       drop counts only in ``PR_FWD_DROP``, so the pair FIFO balances without
       a margin. The lookup of a forwarded packet counts with its copy.
     - ``test=resets`` case ``core_reset_losses``: core resets one edge apart
       across a forward, a burst of joins and a run of drops, and one with
       the walker places full, each balanced exactly. The walker case reads
       the two waiting closes from the counters before the reset. Case
       ``core_reset_own_packets``: core resets one edge apart across the way
       of an own coincidence packet, CDP and true pair, each balanced against
       the lanes exactly. The pass case expects ``LOOKUPS`` exactly, and the
       pair FIFO balance of every run has no margin.
   * - F2
     - The downstream neighbour reports ``hold = 1`` and then holds its
       ``rst_tx_n`` low while its ``clk_tx`` runs. Its link stays locked and
       carries idles only, so no status clears the hold, the ``txd`` lane is
       held for ever, and the ring model's case 2 occurs although the model
       lets the hold lapse (Protocol models, D4).
     - serious
     - Each receiver counts 64 ns ticks since its last good status and clears
       the hold after ``HOLD_LAPSE`` ticks, 205 (four status periods of 256
       words) out of reset. A new register at 0x0028 holds the period.
     - ``test=review3`` f2: the hold lapses at 205 ticks and not before, a
       status two ticks before the lapse renews it, and a written value of 60
       acts on the ``txu`` lane, which then sends the true pair that waited.
   * - F3
     - A drained core stop is taken with the pair TX FIFO above 80 % and
       ``rst_core_n`` left high. The ``txu`` hold is then released and the
       FIFO drains during the stop, but the core's threshold levels keep
       their values, so every ``txd`` status goes on reporting ``hold = 1``
       and the downstream neighbour holds its pair lane for the whole stop.
     - serious
     - Each lane registers whether its own count of a TX FIFO is at or below
       10 % and then reports that FIFO as low and not high, whatever the
       core's levels say. A change starts a status as a level crossing does.
     - ``test=review3`` f3: the ``txd`` status carries ``hold = 0`` with a
       fill at or below 25 words during the stop.
   * - F4
     - A true pair and a CDP for another node wait behind a ``txu`` hold for
       134 ticks (8.6 us). The pair lane's 7-bit stamp gives a residence of 6
       ticks, so the CDP is sent with an age of 9 instead of being dropped, and
       can join an unrelated event one 4.096 us period later.
     - serious
     - The lane marks its write pointer at the start of every 64-tick period.
       A packet ahead of the older mark, or ahead of the recent mark with a
       residence below the ticks of the current period, has waited 64 ticks
       or more, and its age saturates at 63.
     - ``test=review3`` f4: after 134 and 168 ticks behind a hold the pair
       leaves with age 63 and the CDP is counted once in ``TXU_EXPIRED``.
   * - F5
     - A drained core stop of 53 us while the ``rxu`` receiver is held in
       reset with a packet start on every word and the downstream neighbour
       holds ``txd``. ``RXU_RESET_DROP`` steps 4,090 times and
       ``TXD_HOLD_TICKS`` about 830 times, and their 8-bit Gray counts give
       the core only the steps modulo 256.
     - serious
     - Each remote count is wide enough that it moves by less than half its
       range in a drained core stop of 52.3 us: 13 bits for the receive
       counts, 12 for the status counts, 11 for the hold ticks and resends,
       10 for the coincidence lane's drops. The carry is taken from the top
       bit. The bound is stated in the specification and the interface.
     - ``test=review3`` f5: the stop at the bound, with ``RXU_RESET_DROP``
       and ``TXD_HOLD_TICKS`` exact after the restart.
   * - F6
     - ``rst_tx_n`` falls while the last word of a true pair is on the ``txu``
       pins and another true pair follows at once. The lane starts the second
       pair at the next edge, before its synchronized reset acts, and takes it
       as gone out although the outputs are already idle. After the reset both
       pairs count as sent again, and ``TXU_RESENT`` reads 2 where one pair
       was cut. A pair whose first word is on the pins when the reset falls is
       counted in the same way.
     - minor
     - The pair lane takes a packet as gone out three edges after its start,
       and only while its synchronized reset is high, that is once no reset
       was asserted before the first word had been on the pins for a whole
       cycle. No register is added.
     - ``test=txreset``: a reset in the last word of a true pair with another
       behind it and one in the first word of a pair behind another, each
       leaving ``TXU_RESENT`` at 1 and every pair sent whole once.
       ``test=clockstops`` takes ``TXU_RESENT`` as the number of cut true
       pairs that the ``txu`` sink saw sent again.
   * - F7
     - ``rst_tx_n`` falls one edge before, or up to two edges after, the start of a
       periodic status packet. ``arst_n`` idles the pins at once while ``srst_n``
       falls only at the second edge, and the count is made at the start, so
       ``TXU_STATUS`` steps for a status whose first word never reaches the
       neighbour. The stop-and-restart run with the fast corner's delays, seed 1,
       sees two such counts on ``txu`` (31 counted, 29 seen).
     - minor
     - From release 1.1 the count is made at the third edge after the start and
       only while ``srst_n`` is high, as for a true pair that has gone out.
     - the stop-and-restart runs on the netlist with both corners' delays
   * - F8
     - Release 1.1 added the relay mailbox acknowledge from ``clk_tx`` to
       ``clk_rxu`` without a bound in either mode's constraints, so its path was
       timed as if the two link clocks were related (12.8 ns, with a hold check
       at a phase that never holds). The placement step's crossing check stops on
       it when the layout is built from RTL.
     - minor
     - The pair is bounded to one core period with no hold check, as every other
       crossing.
     - the placement step's crossing check; sign-off's ``exceptions`` and
       ``crossings`` checks

Release 1.1
-----------

Release 1.1 moves the ring stop rule into the transmit lanes, so that a node whose
core is stopped or in reset stays transparent to it (specification section "Stop
fields in release 1.1"). It is a change of the architecture, so it had the same
review. A review of the first form of the plan found rows E1 to E4, and the plan
was corrected for them. The specification's mechanism was then reviewed by one
reviewer with no part in it, given the requirements, the changed specification and
the plan, who worked cases through it at the limits, on errors and at every mode
change. Rows N1 to N8 are the faults shown, and the mechanism was changed for each
before the RTL patch was written. Where release 1.0 has the same fault, the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - E1
     - A node holds 150 words in its pair TX FIFO because its upstream neighbour
       holds ``txu``, with its local stop set at 205. The core is drained, stopped
       and reset. ``srst_n`` clears the local stop, and 150 words is neither above
       205 nor at or below 25, so the stop stays clear and 62 nodes downstream
       resume at 59 %. Also a fault of release 1.0.
     - serious
     - While ``srst_n`` is low the core keeps its local stop if either TX FIFO is
       above 10 %, judged from pointers that ``por_n`` alone resets. The plan's
       form, loading "either FIFO above 10 %", would also raise a stop that was
       not in force, so only a stop in force is kept.
     - ``test=stopfields`` case 4, drained and undrained, at a normal and at the
       collection node
   * - E2
     - The node raises ``pm_stop_ack`` and software reads counters for 30 us with
       ``clk_core`` running. The upstream neighbour raises a stop at 2 us. With the
       lanes switched at ``pm_stop_ack``, the stop is never relayed.
     - serious
     - The lanes relay stops in every state of the core, and take the core as
       down only from its time base (a toggle that stops with the clock) or its
       reset level.
     - ``test=stopfields`` case 3
   * - E3
     - The clock is gated with a relayed stop in force; the upstream module is
       removed and ``rxu`` loses lock; the lanes lapse the stop. At the restart
       100 us later the core applies the status held in its mailbox as fresh and
       the stop is sent again for 13.1 us.
     - moderate
     - The lanes hold the only relayed stop, so a restart brings back nothing.
     - ``test=stopfields`` case 5
   * - E4
     - The core stops with a relayed stop in force, the origin clears it at 1 us,
       and the node's ``clk_tx`` relocks from 2 us to 42 us. After the relock the
       lanes send the old relayed stop again for up to 13.1 us.
     - moderate
     - A ``clk_tx`` reset loses the lanes' relayed stop (see N1 for what is sent
       instead).
     - ``test=stopfields`` case 6
   * - N1
     - With a relayed stop in force, ``rst_tx_n`` pulses for 10 cycles. With the
       stop cleared by the reset, the first status carries ``stop = 0``, which
       clears the stop at every node downstream for up to 3.28 us, until the next
       status on ``rxu`` sets it again. Release 1.0 keeps the fields over the reset.
     - moderate
     - After a ``clk_tx`` reset that lost a relayed stop, the lanes send
       ``stop = 1``, its node and ``stop_hops = 0``, which no receiver takes as a
       set, refresh or clear, until they take a status received after the reset,
       or for at most 205 ticks.
     - ``test=stopfields`` n1, core running and stopped
   * - N2
     - A status with a stop arrives while ``clk_tx`` is stopped for a relock, then
       ``rxu`` loses lock, and ``clk_tx`` returns 40 us later. The lane takes the
       pending relay item as a fresh refresh and sends the stop 40 us past its
       lapse.
     - moderate
     - At the first edge after a ``clk_tx`` reset ends, a pending relay item is
       acknowledged and not applied.
     - ``test=stopfields`` n2, and m3 and m5 for a status caught by the reset
   * - N3
     - The core's own copy of the relayed stop is carried over a clock stop. After
       a restart without reset, with ``rxu`` lost, acquisition stays off for about
       13 us, beyond the 64 cycles of the back-in-service target, and ``STATUS``
       disagrees with the lanes. After a restart with reset the opposite: the copy
       is clear while the lanes relay a stop in force.
     - moderate
     - The lanes' relayed stop is the only one. ``flow_ctrl`` synchronizes the
       lanes' flag and uses it for acquisition, ``STATUS.ring_stop`` and
       ``STOP_TICKS``. The core's own lapse count is removed.
     - ``test=stopfields`` n3, with and without reset, and m4
   * - N4
     - The local stop is set about 4 core cycles before an undrained core reset.
       Its mailbox item reaches the lanes after they take the core as down, and a
       lane that takes no set while the core is down loses it for good, so the
       node never sends its stop while its pair FIFO is at 80 %.
     - moderate
     - The lanes take every stop-mailbox item, sets included. Being down only adds
       the clear by the lanes' own counts.
     - ``test=stopfields`` n4, reset at offsets around the set, and m2
   * - N5
     - The stated crossing latencies were too short: a relayed stop takes about 18
       ``clk_tx`` cycles through the receiver, the mailbox and a status in
       progress, and at the clock-gating hand-over a stop that the rule no longer
       gives can go out up to about 14 cycles late.
     - minor
     - The specification states the worst cases counted from the RTL, and the
       bench checks against them.
     - ``test=stopfields`` and the stop field check of ``test=stops``
   * - N6
     - At the bench's fastest ``clk_tx`` (3.33 ns) a core tick lasts 17 to 20
       ``clk_tx`` cycles, so a window of 10 cycles takes a running core as down.
     - minor
     - The core's alive flop toggles every second core cycle, and the lanes take
       the core as down after 8 ``clk_tx`` cycles without a change.
     - ``test=stopfields`` n6 (``clk_tx`` at 0.4 core periods); alone it shows
       the fault only together with N4's
   * - N7
     - Two status packets arrive 2 words apart and ``rxu`` loses lock before the
       acknowledge returns. At the relock 100 us later the waiting status is
       passed on as new, and the lanes refresh a stop from a 100 us old status.
       The status mailbox of release 1.0 has the same fault.
     - minor
     - ``relay_waiting`` is cleared by the receiver's ``arst_n`` and
       ``relay_transfer`` is gated by ``srst_n``.
     - ``test=stopfields`` n7
   * - N8
     - The interface document still described the stop fields of release 1.0,
       and the testbench is written from it.
     - minor
     - The interface states the rule for a stopped or reset core, the fields after
       a ``clk_tx`` reset and what release 1.0 does instead.
     - the bench's stop field check, written from it

The protocol model of the ring stop found four further faults of the mechanism
(a clear lost behind a status that the rule ignores, a set refused while the core is
down, a relay item held over a ``clk_tx`` reset, and the core's copy of the relayed
stop outliving the rule's). The models document lists them with their cases m1 to m4
of ``test=stopfields``, and case m5 covers a status received while ``clk_tx`` was
stopped, which the bench found. Each was fixed before the patch was built into the
layout.

The reviewer also worked through and found sound: the local stop kept over a
core reset only when in force, the lanes' own counts used only while the core is
down, a restart with reset after the FIFOs drained, a reset ending between the two
clears, the collection node, ``por_n``, hops of 1, the node's own number, a
restart in the middle of a status packet, a short ungating between two stops, and
a drain cancelled before or after ``pm_stop_ack``.

Release 2.0
-----------

Release 2.0 gates the clocks of most register groups (specification section "Clock
gating"). A review of the first plan found rows G1 to G3, and the plan was corrected
for them before the RTL changed. The specification's gating, with the RTL as built,
was then reviewed by one reviewer with no part in it, given the requirements, the
changed specification and the plan, who worked through resets, core stops, scan,
enable timing, crossings, the clock trees and the power derivation. Rows H1 to H4
are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Planned test or run
   * - G1
     - The groups listed first (the receive FIFO words and about 2,950 counter,
       divider and estimator flops) save at most 11 mW of clock-pin power even
       when idle in every cycle, and the SRAM enables are already asserted only
       on an access, so the plan's total stays above 59 mW against its 50 mW.
     - serious
     - The target is at most 60 mW. The saving is derived bottom-up from the
       per-instance power of release 1.1 before the RTL changes, with the groups
       added largest first, stages that load on every cycle included, and no
       SRAM saving.
     - the derivation (``make power-derivation``), the power run on the placed
       netlist with its trees, sign-off's ``power_mw``
   * - G2
     - Only the receive FIFO words and about 210 estimator flops lose a
       multiplexer, so the area falls by about 0.03 mm2, not 0.1 mm2. A die of
       3.7 mm2 would fall below release 1.x's die-area goal and reach 56.4 %.
     - moderate
     - No area recovery is claimed. The outline of release 1.x is kept with its
       pins if the routed utilization stays within 0.5 points of 53 %, and
       derived again at release 2.0's freeze otherwise.
     - the floorplan check at placement and after routing; the die-area goal of
       release 2.0's configuration
   * - G3
     - A gate taken as an ordinary sink of the tree makes its flops late: the
       configuration bank's gate of run r05 put its registers 0.85 ns late, and a
       gate at the centre of 32 flops needs a buffer level, about 0.45 ns at the
       slow corner, which takes the skew to about 0.66 ns on ``clk_core``.
     - moderate
     - Each gate's subtree is built first, and the parent tree with each gate's
       clock pin given that subtree's latency, so that gated and ungated flops
       arrive together. The insertion budget grows by about 0.45 ns.
     - the clock report through the gates, with each gate's flops against their
       clock's mean, at every corner; sign-off's ``clocks`` and ``slack``
   * - H1
     - The receive FIFO of ``rxu`` is empty with the core's read pointer at
       word k when ``u_ring_rxu`` writes word k. The packet type at the read
       multiplexer changes asynchronously to ``clk_core``, and a hazard in the
       decode reaches the enables of the match engine's entry gates (and, from
       ``rxd``, the forwarding unit's join head and pair word gates) as their
       latches close, which can clip the gated clock of 16 to 47 flops at once.
     - moderate
     - The four enables take registered terms only, a look at a FIFO head, a
       superset of their loads whose registers are read only with their valid.
       No enable may take another clock's flops, the static configuration bank
       excepted.
     - the placement step's check of gate enables (400 such paths into four
       gates on the RTL before the fix, none after); the bench's twelve runs
   * - H2
     - The release 1.1 tree script gives the link and sensor gates no tree of
       their own, so 2,475 flops hang from an sg13g2_slgcp_1 or from a gate taken
       as a sink, and it places every ``clk_core`` gate beside the last trunk stage,
       from where the history and FIFO gates drive flops across the core and arrive
       late, which its padding never corrects.
     - moderate
     - Every gate is moved to its flops' centroid after placement, every gated
       net is built as a tree first, and the parent trees are built with each
       gate's latency, for every clock.
     - the clock report through the gates at every corner; sign-off's
       ``clocks``
   * - H3
     - With its gate closed a flop's master latch is open, so each change at its
       data input draws internal power. The FIFO words, whose multiplexer held
       their input still, now see the link's incoming word on all 32 words, about
       0.8 mW for each receiver, which the derivation left out.
     - minor
     - The store word is held at zero between writes, ahead of the 32 words.
     - sign-off's ``power_mw`` and the power split of the final layout by group
   * - H4
     - The specification names the register port's data flops as never gated,
       while the read data register is gated.
     - minor
     - The specification names the read data as gated and gives the reason: its
       pins are bounded from the handshake without clock latency.
     - none needed beyond the text

The reviewer also worked through and found sound: every sampled enable against
every way its group changes (loads, clears, synchronous and asynchronous resets,
with release 1.1's priorities), the valid-gated stages against their readers, the
never-gated lists, the scan enable in both modes and the chains through the gates,
the enable timing before the trees (at least 2.4 ns of setup slack and 0.33 ns of
hold), the gate model's sampling against ungated flops in simulation, and the gate
and register counts.

Release 2.1
-----------

Release 2.1 adds spare cells to release 2.0's layout and tests for the open mutant
survivors (specification section "Spare cells"). The first plan was reviewed before
any change and rows T1 to T4 are the faults it showed. The plan as corrected, with the
specification's spare cell section and the layout built from it, was then reviewed by
one reviewer with no part in it, given the requirements, the changed specification,
the plan, the scripts and a routed layout with the spare cells. Rows S1 to S6 are the
faults shown.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - With the kit's density rules on, sign-off runs the density deck over the
       block. Rule TM2.c asks for at least 25 % TopMetal2 over the whole layout,
       and the block has none, because TopMetal2 is the chip's, so the run fails
       by construction. An exemption for windows that take in a macro or the
       keep-out would not cover a global rule, and would excuse every window of
       this floorplan.
     - serious
     - The block carries no metal fill, and its configuration leaves the density
       rules off. The integration notes state that density is the chip's and give
       the rules that the chip's fill must meet.
     - the integration notes; sign-off's ``drc`` on the layout without fill
   * - T2
     - A spare flop with its clock tied stops the placement step's clock check, a
       spare clock gate with an open output breaks the gate placement, the
       floorplan check holds every flop to a stitched scan flop on ``scan_en``, and
       the clock report fails on a gate that clocks no register.
     - serious
     - Spare flops take a clock leaf, data low and reset inactive. No spare clock
       gate. The project's checks learn the spare cells by name and each still
       fails on its bad input.
     - ``make check-place-clocks-bad``, ``check-gate-placement-bad``,
       ``check-floorplan-bad``, ``check-floorplan-final-bad``, ``clock-report-bad``;
       sign-off's whole run
   * - T3
     - Release 2.0 fills 53.1 % of the core less the keep-out. 55 groups of 270 um2
       (two scan flops, a clock gate, eight gates, five ties) take it to 53.51 %,
       which fails the routed floorplan check and leaves nothing for the change in
       buffering between two layouts of the same RTL.
     - moderate
     - The spare cells take utilization to at most 53.3 % with 0.05 points to
       spare, and the group count follows from that budget (20 groups of 259 um2).
     - the placement step's budget check; the floorplan check at placement and
       after routing
   * - T4
     - The bench has twelve runs, sign-off's most, so two new runs for the
       ``LOOKUPS`` and ``CO_FWD_DROP`` survivors would make fourteen. The divider
       valid survivor changes no port, so no run can see it.
     - moderate
     - The new cases join existing runs. The divider survivor gets an assertion
       in the RTL or stays argued.
     - sign-off's ``bench`` and ``mutants``; the make targets that run each case
       on its mutant
   * - S1
     - On the first layout with spare cells the floorplan check failed on all 40
       spare flops (not on ``scan_en``), and the clock report had no rule for
       them, while the specification said both knew the spare cells.
     - serious
     - The floorplan check holds spare cells to rules of their own (fixed in rows
       clear of the halos, inputs on their group's ties, outputs open, a clock on
       every flop, no clock gate) and keeps the scan rules to the other flops. The
       clock report lists each spare flop against its clock's mean and fails one
       that no clock reaches or that sits off its clock's leaves.
     - ``make check-floorplan``, ``check-floorplan-final`` and ``clock-report``
       with their bad inputs
   * - S2
     - Each group took the clock of most of the flops around it, so the link and
       sensor clocks won one or two groups each. ``clk_rxd``'s 1,230 flops lay a
       median 1,104 um from a spare flop of their own clock, ``clk_tx``'s 527 um
       and ``clk_sns``'s 536 um, and release 1.1's change lay in exactly those
       units.
     - moderate
     - The second flop of each group goes first to the clocks other than
       ``clk_core``, up to each clock's share of the 40 spare flops and three at
       least, at the groups that bring the most of its flops within 400 um.
     - the distances by clock in the placement log (run record r23)
   * - S3
     - Nothing held the routed layout to 53.3 %: the floorplan check allowed up
       to 53.5 %, and the placement script bounds only the spare area. The first
       layout read 53.26 %.
     - moderate
     - The routed floorplan check's upper bound is 53.3 %.
     - ``make check-floorplan-final-bad`` (a hundred buffers upsized, 53.36 %)
   * - S4
     - The specification said the group's mix followed release 1.1's change.
       That change used about nine gates a flop, where a group has five, and its
       most used AOI22, XNOR2 and NAND3 are not in a group.
     - minor
     - The specification states the mix's reason (one register bit, one enable
       term, one two-bit counter), the ratio against release 1.1's change and what
       runs out first.
     - none needed beyond the text
   * - S5
     - The specification said a spare flop holds zero from power-up. With its
       reset tied high it is unknown until its first clock edge.
     - minor
     - The text says from its first clock edge.
     - none needed beyond the text
   * - S6
     - A change in metal alone may add no cell, so the router's antenna repair,
       which inserts diodes, would break the frozen base layers, and the new nets
       to a group can run several hundred um.
     - minor
     - Each group carries an antenna diode (sg13g2_antennanp, 5.4 um2) with its
       pin open, and the ECO notes name it with a jump to a higher layer as the
       repairs that a change in metal may use.
     - the floorplan check's spare rules (the diode's pin open); not rehearsed

The reviewer also worked through and found sound: the cell counts, areas and widths
against the LEF, the grid with its 15 dropped points against the macro halos and the
keep-out, every spare input on its own group's tie net with at most eight loads, no
spare output on a net, the placement status and ``dont_touch`` of every spare cell and
tie net, the spare flops' clock arrivals and slews at the slow corner within their
clocks' ranges, the placement step's clock check on a copy with a spare flop's clock
cut, the scan stitching that leaves the spare flops out, the tree step's handling of
their ``dont_touch``, and sign-off's size, structure, equiv, rtl, crossings,
constrained, slack, clocks, electrical and placement checks passing on the first
layout with spare cells.
