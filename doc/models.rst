Protocol models
===============

Three Murphi models check the ring protocol and the match pipeline before
their RTL is written. The first, ``model/ring.m``, follows the messages
between three nodes of a ring in release 1.0. The second,
``model/match_pipe.m``, follows the lookup pipeline, the bin index, the event
history and the match-state array edge by edge. The third,
``model/ring_stop.m``, follows the stop fields of release 1.1 at a node whose
core stops and restarts. All are kept at the smallest size at which requests
collide, and all are explored exhaustively. ``make model`` generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on
``MODEL_THREADS`` threads (three unless set). The target fails on any
counterexample, on a verifier error, and when a model gives no result within
five minutes. The models run in the order above, and the first failure ends
the target.

In the ring models a message that a node does not expect in its state is an
error. In all models a field that carries no information is left undefined,
so that idle entries do not multiply the states and any read of stale data is
reported as a read of an undefined value.

Ring model
----------

Three nodes form a ring and node 0 has the collection node role. Every node
takes one event at the start, at one of three fine times, so that all 27
combinations are checked. Two events match when their fine times differ by
at most one unit, so one event can match both of the others. Coincidence
packets travel downstream with a hop count and an age, and pair packets
travel upstream.

The model contains the following:

* the lookup of a coincidence packet and its forwarding, which never waits
  (a full coincidence FIFO drops and counts the packet);
* the sender and holder roles, the CDP from the sender and the holder's
  time-out CDP, the crossing-CDP rule and the true pair carried to the
  collection node;
* the ageing of coincidence packets (dropped past the match limit, also at
  the head of a held lane) and of CDPs (dropped past the retention age);
* status packets on both lanes at every status period and at every fill
  crossing, the hold of each lane on the fill of the FIFO that it feeds, and
  the collection node, whose pair lane never holds;
* the acquisition stop at a high fill, and ring stops that are repeated in
  every status packet, relayed with a hop count and lapse when not refreshed;
* the removal of node 1 at any point, after which its links carry nothing.

.. list-table:: Ring model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Nodes
     - 3, node 0 collecting
     - several hundred modules
   * - Events per node
     - 1
     - one per 12 core cycles
   * - TX FIFO depth per lane
     - 2 packets, high when full, low when empty
     - 512 and 256 words, 80 % and 10 %
   * - Receive FIFO depth
     - 1 packet
     - 32 words
   * - Time step
     - one status period
     - at most 256 words
   * - Match limit, holder time-out, retention
     - 1, 1 and 3 steps
     - registers, at most 3.5 us
   * - Stop and hold lapse
     - 2 status periods
     - 4 status periods

The checks are:

* an event is joined into at most one true pair, and a true pair reaches
  the collection node at most once;
* a holder is never both timed out and joined, and every retired event has
  exactly one outcome;
* a pair that both nodes matched with each other, and whose packets were
  neither dropped nor lost with the removed node, reaches the collection node
  as exactly one true pair;
* from every reachable state, a state can be reached in which every FIFO and
  link is empty, every event has retired and no stop is in force. This is
  the deadlock and stop-lapse check, and it covers every reachable state,
  held and congested lanes included.

The model leaves out a second event per node, so neither acquisition resuming
after a stop nor the reuse of a history slot is exercised. Only node 1 is
removed. The status at a fill crossing reaches the neighbour at once, so the
link latency and the 20 % headroom are not checked here. The drain and the
stop of the core clock, the pending-pair buffer's share in the acquisition
stop, ages that saturate, the field of view (it covers both other nodes), CRC
errors, words and clock-domain crossings are not modelled.

Match pipeline model
--------------------

The model fires one rule per core clock edge and computes every register of
the next cycle from the present one, as the RTL will. On each edge a
coincidence packet may enter E0, a local event may ask to be inserted, the
oldest event may start its retirement, and port B is given to the clear or to
the insertion. The pipeline is the one in the specification (Match loop):

* E0 holds the packet, and at E1 both banks sample the even and the odd bin
  of the lookup on port A;
* at E2 the read data is captured, and when port B wrote the same bin on the
  E1 edge the written word is taken instead of the read data, which the macro
  leaves unknown;
* the compare cycle selects the hit and reads the match-state flop of its
  slot, with a bypass from the E3 register of the lookup one cycle ahead;
* E3 registers the result, and at E4 the owning match writes its tag to the
  history and sets the match-state flop;
* an insertion writes the history word and the bin word on one edge, on an
  edge without a tag, a clear or a retirement read, and clears the slot's
  match-state flop;
* a retirement clears the bin on port B first, then reads the event's state
  from the history on an edge without a tag, at least three edges after the
  clear, and only then frees the slot.

The model has two history slots and three bins (two even, one odd), and
lookups arrive on any edge. Each event carries a generation number that the
design does not store, so that a reused slot can be told from its previous
event.

The checks are:

* the first match of an event owns it and every later match finds it owned
  (the decision from the match-state array and its bypass is compared with
  the order of the lookups);
* no tag is written to a retired or reused slot, and no event is tagged
  twice, so no event is both sender and holder;
* the data captured at E2 equals the bin as it stood after the E1 edge;
* the state read at retirement agrees with the tags, so no owning tag
  arrives after it.

The model leaves out the fine-time compare (when both bins hold an entry the
even one is taken), pair reads of the history, the sweep after reset, the
drain, forwarding and the counters.

Ring stop model
---------------

The model follows one node (S) whose core drains, has its clock gated and
restarted, and is reset with or without a drain, while its ``clk_tx`` may be
reset and its ``rxu`` may lose lock at any point. Its upstream neighbour (U)
is free: at any time while the link is locked it sends a good status with one
of five sets of stop fields. Its downstream neighbour only receives the
status packets of S, so it is not modelled. Beside the design, the model keeps
the ring stop rule of the interface document (Ring stop) applied without
delay to the same fills and statuses. This reference is what the status
packets of S are checked against.

The model contains the mechanism as built (specification, Stop fields in
release 1.1):

* the relay mailbox from ``u_ring_rxu`` to ``ring_tx``, with one item in
  flight and one waiting, a newer status replacing the waiting one, and only
  statuses that set, refresh or clear the relayed stop passed to it;
* the loss of lock of ``rxu``, which drops a waiting status at once and keeps
  an item already in flight;
* the relayed stop in ``clk_tx``, set or refreshed by a status with
  ``stop = 1``, hops above zero and another node's number, cleared by
  ``stop = 0`` and lapsing without a refresh;
* the ``clk_tx`` reset, which keeps a relayed stop in force with one hop, so
  that it is sent with hops 0, and after which the relay items pending at its
  end are acknowledged without being applied;
* the local-stop flop of the lanes, which takes every item of the stop
  mailbox, and which, while the lanes see the core down, is also cleared when
  both TX FIFOs are at or below 10 %;
* the core-down flag as a flag set some time after the clock stops or the
  reset is asserted, cleared some time after the core runs again, and kept
  over a ``clk_tx`` reset;
* the local stop of the core with its hysteresis over both TX FIFOs and the
  holders, which during a core reset is kept while a TX FIFO is above 10 % and
  raised by a TX FIFO at 80 %;
* the stop mailbox, to which the core sends every change of its local stop;
* the synchronizer through which the core takes the lanes' relayed stop for
  acquisition, ``STATUS.ring_stop`` and ``STOP_TICKS``, which follows the
  lanes whenever ``clk_core`` runs, in reset too;
* the sent-field register of the lanes.

Every crossing is a pending transfer that a rule completes later, so the
checks apply once no transfer is under way. The transfers are the two
mailboxes, the core's view of a fill, the core-down flag, the lanes' own
clear, the relayed stop into the core and the sent-field register.

.. list-table:: Ring stop model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Nodes
     - S and its upstream neighbour, which sends any status
     - several hundred modules
   * - Fills (coincidence FIFO, pair FIFO, holders)
     - three levels each: at or below 10 %, between, at or above 80 %
     - 512, 256 and 512 entries
   * - Stop fields from U
     - ``stop = 0``; U with full hops; another node with one hop and with none;
       S's own number
     - any node, 0 to 63 hops
   * - Own stop hops
     - 2
     - 63
   * - Relayed stop lapse
     - 2 ticks
     - 205 ticks of 64 ns

The checks are:

* a status packet that carries S's own number is sent only while the rule
  has the local stop in force;
* while the rule has the local stop in force and a TX FIFO is above 10 %,
  every status packet carries it;
* a status packet that carries a relayed stop with hops above zero is sent
  only while the rule has exactly that relayed stop in force and no local
  stop;
* a status packet with ``stop = 1`` and hops 0 is sent only while the rule
  has that node's stop with one hop, which includes the state after a
  ``clk_tx`` reset, or while the lanes are still in that state after the
  rule's lapse. A receiver takes such fields as no stop;
* ``stop = 0`` is sent only while the rule has no stop in force;
* the relayed stop of the lanes, outside the state after a ``clk_tx`` reset,
  is in force only while the rule's is, so it ends once U stops sending it;
* while the core is in service and not drained, its relayed stop agrees with
  that of the lanes;
* from every state the transfers can complete and every relayed stop can
  end, and no state is without a move.

The model leaves out the data packets and holds, which appear only as fills
that rise while the core is in service and fall while ``clk_tx`` runs. It
leaves out the core's threshold levels and the lanes' hold release, the ring
beyond U, the status periods (U sends when it likes, so a status can be
missing for a whole lapse), words, CRC errors and the counters. Time is counted in ticks only, and every
crossing of a running clock completes within the tick in which it starts, so
the crossing latencies of the specification are not measured. The difference
between the core's and the lanes' counts of one FIFO is not modelled.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

The specification leaves the following open, or states it at a finer grain
than the model, and the model takes them as listed. The timing assumptions
rest on the figures of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - No.
     - Rule
     - Reason
   * - A1
     - The stop mailbox's request, acknowledge and fields are reset by
       ``por_n`` only, and the core sends changes through it whenever its
       clock runs, reset or not.
     - A request flop cleared by the core reset makes an item that no one
       sent.
   * - A2
     - The core-down flag and the lanes' local stop are kept over a
       ``clk_tx`` reset and do not change during it.
     - Both are reset by ``por_n`` only. A change during the reset shows
       only after it.
   * - A3
     - The synchronized relayed stop in the core keeps its value while
       ``clk_core`` is stopped and follows the lanes whenever it runs.
     - Its flops are reset by ``por_n`` only.
   * - A4
     - Any stop item sent before the clock is gated reaches the lanes before
       they see the core down. A reset can be seen before such an item.
     - A few cycles of each clock against 8 ``clk_tx`` cycles without a
       change of ``core_alive``, whose levels last 2 core cycles, and 2 for
       the reset level.
   * - A5
     - The core has sent its last change of the local stop before a fill rises
       again or the drain ends, and the holders do not reach 80 % before the
       lanes have seen the core come back. The local stop follows the
       holders in the same step and a TX FIFO commit one step later, and a
       fall of a fill reaches the core after its last rise.
     - A fill needs hundreds of words between its thresholds, and a drain
       takes at least 8 cycles. The FIFO fill is registered once more than
       the holders' count.
   * - A6
     - The discard after a ``clk_tx`` reset is taken as a rule: no status
       received while ``clk_tx`` is stopped or in reset is applied, and the
       items pending in the relay mailbox when the reset ends are discarded.
       The lanes' lapse count may run or stand still during the reset.
     - The window that the specification counts from the RTL covers the
       item in flight and the waiting one. ``clk_tx`` may be stopped or
       running while the reset is asserted.
   * - A7
     - The reference loses a status that a ``clk_tx`` reset or a loss of lock
       catches in the relay mailbox, as the design does. A status whose item
       is already in flight at a loss of lock is kept.
     - The specification discards such items, because the clock stop that
       follows can be of any length (review rows N2 and N7).

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

Each change that the mechanism received has a constant in the model, true
for the mechanism as built. Set false, each constant alone gives its fault
back, and each fault is covered by a testbench case of the run
``review11``.

.. list-table::
   :header-rows: 1
   :widths: 5 42 33 20

   * - No.
     - Fault
     - Change that closes it (constant)
     - Testbench case
   * - F1
     - A status that the rule ignores (hops 0 or the node's own number)
       replaces a waiting one in the relay mailbox, so the lanes miss a set
       or a clear that the rule has taken.
     - The receiver passes to the relay mailbox only a status that sets,
       refreshes or clears (``QUEUE_ONLY_EFFECTIVE_STATUS``).
     - m1
   * - F2
     - The core raises its local stop and sends the item, and a core reset
       follows at once. The lanes see the reset level before the item and,
       because the core is down, do not take the set. The core keeps its
       local stop over the reset and sends no new item, so the lanes send
       ``stop = 0`` while a TX FIFO is above 80 %.
     - The lanes take every item of the stop mailbox, also while the core is
       down (``TAKE_SET_WHILE_DOWN``).
     - m2
   * - F3
     - A status that sets a relayed stop is still in the relay mailbox when
       ``clk_tx`` is reset. After the reset the lanes take the item as fresh
       and send the stop for a whole lapse, which can follow a loss of lock
       of any length.
     - The lanes acknowledge the relay items pending at the end of the reset
       without applying them (``DISCARD_RELAY_AFTER_TX_RESET``).
     - m3
   * - F4
     - The core's own copy of the relayed stop, fed by the status mailbox and
       lapsed by its own count, disagrees with the lanes' stop. The shortest
       case is a ``clk_tx`` reset that discards a relay item which the core
       has taken. The first form of the model found it after a drain, whose
       ignore window drops a ``stop = 0``, and over a clock stop, during
       which the copy's count stands still. Acquisition, ``STATUS`` and
       ``STOP_TICKS`` then show a stop that has ended, or miss one that is in
       force. Clearing the copy at each flush of the receive FIFOs, the first
       fix, closes the drain and clock-stop cases but not the first one.
     - The core synchronizes the lanes' relayed stop and keeps no copy
       (``CORE_FOLLOWS_LANES``).
     - m4
   * - M5
     - With only the item in flight discarded after a ``clk_tx`` reset, the
       waiting status, received before or during the reset, is transferred
       next and applied.
     - The discard covers the waiting item too
       (``DISCARD_WAITING_RELAY_AFTER_TX_RESET``).
     - m5
   * - N1
     - A ``clk_tx`` reset that clears the relayed stop makes the lanes send
       ``stop = 0``, which clears the stop at the nodes downstream while the
       rule keeps it.
     - The reset keeps the stop with one hop, sent with hops 0
       (``SEND_HOPS_ZERO_AFTER_TX_RESET``).
     - n1

With ``RELEASE_1_0`` set, the lanes send the stop fields that the core puts
in the stop mailbox, and the core keeps its own relayed stop. The model then
reports a stop received during a core reset that is not relayed, as the
specification states for release 1.0.

With ``RULE_LOSES_STATUS_IN_MAILBOX`` false the reference takes every status
at receipt, as a literal reading of the interface document does, and the
mechanism as built fails it in two ways. A status with U's stop arrives and
``clk_tx`` is reset before the lanes take it, and after the reset S sends
``stop = 0`` where that reading gives U's node with hops 0. A ``stop = 0``
waits behind a set in flight when ``rxu`` loses lock, and S goes on sending
U's stop until it lapses. The interface document allows a status packet to
trail the rule by the crossing latencies only, and neither case is stated
there.

Decisions
---------

The following rules were not fixed by the plan and are decided here. The
specification takes them over.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - No.
     - Rule
     - Reason
   * - D1
     - A node that has sent a CDP for its event joins an incoming CDP for it
       only when the CDP comes from the event that it owns as partner and its
       own event is the earlier (lower node number on a tie). Otherwise the
       CDP is dropped without a count.
     - Case 1. With the plan's rule alone, an event takes part in two true
       pairs.
   * - D2
     - A holder joins only the CDP of its own partner. A CDP for an event
       that is already joined, or from another source to a holder, is dropped
       and counted.
     - Case 1, for the holder side.
   * - D3
     - An event that has no match joins the first CDP that names it and is
       counted as holder joined. A later lookup of the same pair finds the
       event owned and counts a multiple.
     - Pair seen by the sender only.
   * - D4
     - The hold of a lane is soft state like a stop. It lapses when no status
       packet has arrived from that neighbour for four status periods. The
       design builds the lapse in each receiver, with the period in the
       register ``HOLD_LAPSE``.
     - Case 2. A removed neighbour otherwise holds a pair lane for ever, and
       the ring stays stopped.
   * - D5
     - A ring stop record is refreshed only by a status whose hops left are
       at least the stored value, and a node's own stop takes precedence.
     - Two neighbours that relay one stop to each other cannot keep it alive
       after its origin has gone.
   * - D6
     - The receiver takes status packets itself. They never wait in the
       receive FIFO behind a packet that waits for the core.
     - A pair packet waiting for room must not delay the fill that releases
       the other lane.
   * - D7
     - Pair forwarding, CDPs and new true pairs wait for room in the pair TX
       FIFO, and a full receive FIFO drops and counts. Coincidence forwarding
       never waits.
     - The collection node never holds, so the pair channel always drains.
   * - D8
     - A CDP still waiting for room when its event retires is dropped and
       counted. A true pair formed at the collection node is delivered there
       without a packet.
     - Every event keeps one outcome.
   * - D9
     - Only the owning match writes a tag. A multiple is counted and writes
       nothing to the history.
     - At most one tag per event, so tags cannot starve insertion.
   * - D10
     - The match-state bypass is taken from the E3 register only. A lookup
       two cycles behind reads the array after the E4 write.
     - Confirmed by the model with and without the bypass.
   * - D11
     - A lookup whose bin is written on port B on its E1 edge carries a
       bypass flag and the written word to E2, where the word replaces the
       read data. This holds for insertions and clears alike.
     - The macros have no conflict logic, so that read data is unknown.
   * - D12
     - An insertion writes the history word and the bin word on the same
       edge and clears the slot's match-state flop there. The bin word never
       becomes valid before the history word is written.
     - A tag that reaches the slot first would be overwritten by the
       insertion.
   * - D13
     - Retirement reads the event's state no earlier than the third edge
       after the clear, and never on an edge with a tag.
     - Case 3. Two edges pass only because tags have priority.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time on 3 threads
     - Result
   * - ``ring.m``
     - 4,890,265
     - 20,387,765
     - 163 s
     - no error
   * - ``match_pipe.m``
     - 85,104
     - 448,272
     - 1 s
     - no error
   * - ``ring_stop.m``, mechanism as built
     - 2,864,160
     - 33,759,530
     - 74 s
     - no error

``make model MODEL_THREADS=3`` runs the three rows and passes, in 4 min
32 s with compilation. Each constant of the ring stop model set to its other
value was run in a copy of the model on 3 threads. Every run stops within a
second, after a few thousand states, with the check listed below.

.. list-table::
   :header-rows: 1

   * - Constant changed
     - Check that fails
     - States when stopped
   * - ``QUEUE_ONLY_EFFECTIVE_STATUS`` false (F1)
     - ``stop = 0`` is sent only without a stop in force
     - 6,293
   * - ``TAKE_SET_WHILE_DOWN`` false (F2)
     - a local stop in force is sent while a TX FIFO is above 10 %
     - 3,571
   * - ``DISCARD_RELAY_AFTER_TX_RESET`` false (F3)
     - the lanes' relayed stop ends with the rule's
     - 1,821
   * - ``CORE_FOLLOWS_LANES`` false (F4)
     - the core's relayed stop agrees with the lanes'
     - 3,363
   * - ``DISCARD_WAITING_RELAY_AFTER_TX_RESET`` false (M5)
     - the lanes' relayed stop ends with the rule's
     - 359
   * - ``SEND_HOPS_ZERO_AFTER_TX_RESET`` false (N1)
     - ``stop = 0`` is sent only without a stop in force
     - 1,972
   * - ``RELEASE_1_0`` true
     - ``stop = 0`` is sent only without a stop in force
     - 60
   * - ``RULE_LOSES_STATUS_IN_MAILBOX`` false
     - ``stop = 0`` is sent only without a stop in force
     - 386

The states of a failing run depend on the order in which the threads reach
them.

With the plan's crossing-CDP rule in place of D1 and D2, the ring model
reports case 1. Without the lapse of D4 it reports case 2 as a violated
liveness property. In the pipeline model, removing the match-state bypass
gives case 4, removing the index bypass gives case 5 as a read of unknown
data, and reading the state one edge after the clear gives case 3.

Cases for the testbench
-----------------------

1. Three events at 1, 2 and 1 fine units on nodes 0, 1 and 2 (window one
   unit). Node 0 matches node 2's packet first and sends a CDP to node 2
   (tie, lower node). Node 1 matches node 0's packet and parks as holder.
   Node 2 joins node 0's CDP. Node 1 times out and sends its CDP to node 0.
   Node 0 must drop it without a count: exactly one true pair (0, 2), node
   1's event timed out, and one multiple counted at node 0 if node 1's packet
   reaches it.
2. Node 1's pair TX FIFO is above 80 % and node 2's pair lane is held. Node
   1 is removed. Node 2's hold must lapse after four status periods, its pair
   lane must drain into the dead link, and its own stop and the ring stop
   must lapse.
3. An event is inserted, a coincidence packet for its bin follows it, and
   retirement clears the bin one edge after the packet's E1 edge. The
   owning tag is written on the second edge after the clear. The retirement
   must read the state after it, and the event's outcome must be the role of
   that match, not single.
4. Two packets that hit one history slot on consecutive cycles. The first
   owns the event and the second counts a multiple. Repeat with two and
   three cycles between them.
5. A packet whose E1 edge is the edge on which port B inserts into, or
   clears, one of its two bins. The lookup must see the new word.
6. (F1, ``review11`` m1) S has no stop in force. U sends three status packets back to back on
   ``rxu``, each two words: ``stop = 1`` with U's number and 63 hops, then
   ``stop = 0``, then ``stop = 1`` with a third node's number and 0 hops.
   The second and third arrive before the relay mailbox has acknowledged the
   first. U then goes on sending the third set of fields. S's status packets
   must carry ``stop = 0`` from the relayed-stop latency of the specification
   after the end of the third status on, and its ``STATUS`` must show no
   relayed stop. Repeat
   with S's own number in place of the third node's.
7. (F2, ``review11`` m2) S's pair TX FIFO is held by U and reaches 205 words, so the core
   raises its local stop. ``rst_core_n`` is asserted with the clock running
   1, 2 and 3 core cycles after the word that reached 205, and released
   10 us later, with U still holding. Every status packet of S from the
   local-stop latency of the specification after that word, during the
   reset and after it,
   must carry ``stop = 1``, S's number and 63 hops, until the FIFO is at or
   below 25 words.
8. (F3, ``review11`` m3) U sends ``stop = 1`` with its own number, and ``rst_tx_n`` of S is
   asserted within 3 ``clk_tx`` cycles of the end of that status. U is
   removed 1 us later, so ``rxu`` of S loses lock, and ``rst_tx_n`` is
   released after 40 us. No status packet of S may carry U's stop with hops
   above zero after the reset.
9. (F4, ``review11`` m4) U's stop is relayed by S. S drains, and U sends ``stop = 0`` less
   than 32 core cycles before ``pm_stop_req`` falls, and is removed 1 us
   later. S's ``STATUS`` must show no relayed stop and acquisition must be
   active within 64 core cycles of the resume. Repeat with the clock of S
   gated over the lapse and restarted without reset, with U removed before
   the gating, and with the clock restarted while ``pm_stop_req`` is still
   high.
10. (M5, ``review11`` m5) U's stop is relayed by S. U sends a status with
    its stop just before ``clk_tx`` of S stops for a relock with
    ``rst_tx_n`` asserted, so that its relay item is unacknowledged when the
    clock stops. A second status with U's stop and other hops arrives while
    ``clk_tx`` is stopped and waits in the receiver. After the release, S's
    status packets must carry U's node with hops 0 until a status received
    after the reset is taken, and never the hops of the waiting status.
