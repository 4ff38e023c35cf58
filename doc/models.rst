Protocol models
===============

Two Murphi models check the ring protocol and the match pipeline before
their RTL is written. The first, ``model/ring.m``, follows the messages
between three nodes of a ring. The second, ``model/match_pipe.m``, follows
the lookup pipeline, the bin index, the event history and the match-state
array edge by edge. Both are kept at the smallest size at which requests
collide, and both are explored exhaustively. ``make model`` generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads. The target fails on any counterexample, on a verifier error, and
when a model gives no result within five minutes.

In the ring model a message that a node does not expect in its state is an
error. In both models a field that carries no information is left undefined,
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
     - Time on 4 threads
     - Result
   * - ``ring.m``
     - 4,890,265
     - 20,387,765
     - 133 s
     - no error
   * - ``match_pipe.m``
     - 85,104
     - 448,272
     - under 1 s
     - no error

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
