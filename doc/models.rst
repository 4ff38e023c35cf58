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
``MODEL_THREADS`` threads (four unless set). The target fails on any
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

The model contains the mechanism of the specification (Stop fields in release
1.1):

* the relay mailbox from ``u_ring_rxu`` to ``ring_tx``, with one item in
  flight and one waiting, a newer status replacing the waiting one, and all
  its registers kept over a reset of either side;
* the relayed stop in ``clk_tx``, set or refreshed by a status with
  ``stop = 1``, hops above zero and another node's number, cleared by
  ``stop = 0`` and by a ``clk_tx`` reset, and lapsing without a refresh;
* the local-stop flop of the lanes, which takes each item of the stop
  mailbox, and which, while the lanes see the core down, is only cleared when
  both TX FIFOs are at or below 10 %;
* the core-down flag as a flag set some time after the clock stops or the
  reset is asserted, and cleared some time after the core runs again;
* the local stop of the core with its hysteresis over both TX FIFOs and the
  holders, kept over a core reset only while a TX FIFO is above 10 %;
* the stop mailbox, to which the core sends every change of its local stop;
* the relayed stop of the core from the status mailbox (in flight and
  waiting, as the relay mailbox), the ignore window after each flush of the
  receive FIFOs, and the sent-field register of the lanes.

Every crossing is a pending transfer that a rule completes later, so the
checks apply once no transfer is under way. The transfers are the two
mailboxes, the core's view of a falling fill, the core-down flag, the lanes'
own clear and the sent-field register.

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
* a status packet that carries a relayed stop is sent only while the rule
  has exactly that relayed stop in force and no local stop;
* while the rule has the local stop in force and a TX FIFO is above 10 %,
  every status packet carries it;
* the relayed stop of the lanes is in force only while the rule's is, so it
  ends by lapse or clear once U stops sending it;
* while the core is in service and not drained, its relayed stop is in force
  only while the rule's is;
* from every state the transfers can complete and every relayed stop can
  end, and no state is without a move.

The model leaves out the data packets and holds, which appear only as fills
that rise while the core is in service and fall while ``clk_tx`` runs. It
leaves out the core's threshold levels and the lanes' hold release, the ring
beyond U, the status periods (U sends when it likes, so a status can be
missing for a whole lapse), words, CRC errors and the counters. Time is
counted in ticks only, and every crossing of a running clock completes within
the tick in which it starts, so the crossing latencies of the specification
are not measured. The difference between the core's and the lanes' counts of
one FIFO is not modelled.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

The specification leaves the following open, and the model takes them as
listed. The timing assumptions rest on the figures of the specification.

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
     - A ``clk_tx`` reset clears the core-down flag, which is found again
       after the reset.
     - Its synchronizers are in ``clk_tx``.
   * - A3
     - The core's relayed stop is cleared while ``srst_n`` of ``clk_core`` is
       low, as in release 1.0.
     - As built.
   * - A4
     - Any stop item sent before the clock is gated reaches the lanes before
       they see the core down. A reset can be seen before such an item.
     - 4 core and 4 ``clk_tx`` cycles against 10 cycles without a toggle,
       and 2 for the reset level.
   * - A5
     - The core has sent its last change of the local stop before a fill rises
       again or the drain ends, and the holders do not reach 80 % before the
       lanes have seen the core come back.
     - A fill needs hundreds of words between its thresholds, and a drain
       takes at least 8 cycles.

Faults of the specified mechanism
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mechanism as specified the model reports F1 or F2 below, whichever
the threads reach first. On one thread it reports F1 after 5 rules. Four
constants in the model each make one change to the mechanism, and with all
four set the model reports no error. Each constant alone, left out of the
four, gives its own fault back, so every change is needed.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - No.
     - Fault
     - Change that closes it (constant)
   * - F1
     - A status that the rule ignores (hops 0 or the node's own number)
       replaces a waiting ``stop = 0`` in the relay mailbox, so the lanes
       keep a relayed stop that the rule has cleared until it lapses. The
       status mailbox to the core loses the clear in the same way, which is
       also true of release 1.0.
     - The receiver passes to both mailboxes only a status that sets,
       refreshes or clears the relayed stop
       (``QUEUE_ONLY_EFFECTIVE_STATUS``).
   * - F2
     - The core raises its local stop and sends the item, and a core reset
       follows at once. The lanes see the reset level before the item and,
       because the core is down, do not take the set. The core keeps its
       local stop over the reset and sends no new item, so the lanes send
       ``stop = 0`` while a TX FIFO is above 80 %, until the core clears its
       local stop.
     - The lanes take every item of the stop mailbox, also while the core is
       down. A set can only come from a decision made before the core went
       down (``TAKE_SET_WHILE_DOWN``).
   * - F3
     - A status that sets a relayed stop is still in the relay mailbox when
       ``clk_tx`` is reset. ``rxu`` then loses lock, and the reset outlasts
       the lapse. After the reset the lanes take the item as fresh and send
       the stop for a whole lapse.
     - ``ring_tx`` acknowledges the relay items held over its reset without
       taking their fields (``DISCARD_RELAY_AFTER_TX_RESET``).
   * - F4
     - The core's relayed stop outlives the rule's after a drain: a
       ``stop = 0`` that arrives in the ignore window is dropped, an item
       held over a clock stop is taken if the clock runs again before the
       resume, and the copy's lapse count stands still while the clock is
       stopped. Acquisition, ``STATUS`` and ``STOP_TICKS`` then show a stop
       that has ended, up to a whole lapse if U has gone. The status packets
       are not affected.
     - The core clears its relayed stop at each flush of the receive FIFOs
       (``CLEAR_CORE_COPY_AT_FLUSH``).

With ``RELEASE_1_0`` set, the lanes send the stop fields that the core puts
in the stop mailbox, and a core reset clears the local stop, as in release
1.0. The model then reports a local stop lost at a core reset while a TX
FIFO is between 10 % and 80 %. With core resets taken out
and F1 and F4 closed, it reports the core stop of release 1.0: the lanes go
on sending the local stop after the FIFOs have drained.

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
     - 188 s
     - no error
   * - ``match_pipe.m``
     - 85,104
     - 448,272
     - 1 s
     - no error
   * - ``ring_stop.m`` as specified
     - 4,016 when stopped
     - 11,185
     - under 1 s
     - F1 or F2
   * - ``ring_stop.m`` with the four changes
     - 5,902,000
     - 66,242,984
     - 142 s
     - no error

``make model MODEL_THREADS=3`` runs the first three rows and fails on the
counterexample of ``ring_stop.m``. The last row was run with the four
constants set in a copy of the model.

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
6. (F1) S has no stop in force. U sends three status packets back to back on
   ``rxu``, each two words: ``stop = 1`` with U's number and 63 hops, then
   ``stop = 0``, then ``stop = 1`` with a third node's number and 0 hops.
   The second and third arrive before the relay mailbox has acknowledged the
   first. U then goes on sending the third set of fields. S's status packets
   must carry ``stop = 0`` from 6 ``clk_tx`` cycles after the end of the
   third status on, and its ``STATUS`` must show no relayed stop. Repeat
   with S's own number in place of the third node's.
7. (F2) S's pair TX FIFO is held by U and reaches 205 words, so the core
   raises its local stop. ``rst_core_n`` is asserted with the clock running
   1, 2 and 3 core cycles after the word that reached 205, and released
   10 us later, with U still holding. Every status packet of S from 4 core
   and 4 ``clk_tx`` cycles after that word, during the reset and after it,
   must carry ``stop = 1``, S's number and 63 hops, until the FIFO is at or
   below 25 words.
8. (F3) U sends ``stop = 1`` with its own number, and ``rst_tx_n`` of S is
   asserted within 3 ``clk_tx`` cycles of the end of that status. U is
   removed 1 us later, so ``rxu`` of S loses lock, and ``rst_tx_n`` is
   released after 40 us. No status packet of S may carry U's stop after the
   reset.
9. (F4) U's stop is relayed by S. S drains, and U sends ``stop = 0`` less
   than 32 core cycles before ``pm_stop_req`` falls, and is removed 1 us
   later. S's ``STATUS`` must show no relayed stop and acquisition must be
   active within 64 core cycles of the resume. Repeat with the clock of S
   gated over the lapse and restarted without reset, with U removed before
   the gating, and with the clock restarted while ``pm_stop_req`` is still
   high.
