Integration notes
=================

Manadora-CEP (module ``manadora_cep``) is delivered as one flat hard block in
IHP SG13G2. It runs on five asynchronous clocks, contains eight SRAM macros and
has one supply pair, ``VDD`` and ``VSS``. The outline is a rectangle of 1.25 to
1, with a 250 by 250 um keep-out at its north-east corner for the chip's
temperature and process monitor. The die of release 2.0 is 2,204.16 by 1,769.04 um
(a core of 2,184.0 by 1,746.36 um), the outline derived at release 2.0's RTL freeze
(specification, Size and outline). The behaviour at the ports and registers is
given in the interface specification.

Every functional input goes straight into a flop and every functional output
comes straight from one, so the port timing is that of the port registers and
the wiring to them. The one exception is ``sns_valid`` and ``sns_first``, which
also reach the ``sns_ready`` flop through three gates, because the ready for the
next edge must know whether the coming edge transfers beat 0 or beat 11, so
that ready never falls inside an event. Their budget is the same 4.5 ns of the
10 ns period as for the other sensor inputs.

Release 2.2
-----------

Release 2.2 repairs faults that release 2.1 shows at its ports and in its crossings, and
is laid out anew from RTL. Its pins, outline, keep-out, supply pins, clocks and modes
are those of release 2.1, and so is the abstract (LEF), so the chip's floorplan and its
wiring to the block do not change. The register map keeps its addresses and fields.
For the chip:

* The clock trees were built again, so the insertion delays moved (table under Clocks
  and port timing). At the slow corner ``clk_core`` arrives at 2.110 ns (1.946 ns in
  release 2.1), ``clk_sns`` at 1.294 ns, ``clk_rxu`` at 1.292 ns, ``clk_rxd`` at
  1.187 ns and ``clk_tx`` at 1.641 ns (1.256 ns), so the chip balances to release 2.2's
  Liberty views.
* Power on the sustained workload at the typical corner is 42.54 mW, against 40.85 mW
  for release 2.1.
* The routed layout fills 54.0 % of the core less the keep-out, against 53.2 % in
  release 2.1, on the same outline.
* ``CTRL.collection``, ``MATCH_LIMIT``, ``RETENTION`` and ``LINK_ALLOW`` may be written
  at any time. The transmit lanes take the four together within 5 core and 8 ``clk_tx``
  cycles of the write's access edge, so every packet is checked and built with either
  the old or the new values of all four.
* ``NODE`` and ``HOLD_LAPSE`` reach the receivers through a handshake. A receiver uses
  a written value from the third edge of its clock after the core edge that follows the
  access edge, and at most 3 core and 6 receiver cycles after the access edge while an
  earlier write is still on its way. A value written while a receive clock is stopped
  is taken at the third edge after the clock returns. ``HOLD_LAPSE`` may be written at
  any time, and ``NODE`` still only while acquisition is inactive and both lanes are
  idle.
* ``STATUS.stop_node`` reads 0 while no relayed stop is in force. With
  ``STATUS.ring_stop`` it follows the relayed stop that the lanes hold, in every state
  of the core and of ``clk_tx``, 2 ``clk_tx`` and 4 core cycles after the lanes change
  it. A core reset no longer leaves it at 0 while the lanes send a stop, and a status
  that a ``clk_tx`` reset catches before the lanes take it never reaches it.
* Every event retires at ``RETENTION``, whatever the lanes and the pair unit do.
  ``INFLIGHT[25:16]`` counts the events in the history whose outcome is not yet
  counted, the live events and the retired events whose records the pair unit has not
  yet handled, so it can stay above zero while the pair TX FIFO holds 205 words or
  more. ``EV_RESET_LOST`` counts such events at a core reset. The time-out is decided
  as at the moment the event's age reaches ``HOLD_TIMEOUT``, so a holder first matched
  at or after that age never sends a time-out CDP.
* ``MATCH_BUSY`` counts CDP joins besides first matches. A CDP addressed here that finds
  its event while the pair unit has no room is dropped and counted there, and the event
  keeps its state. Such a CDP never waits for the pair unit, so it no longer holds up
  the ``rxd`` packets behind it.
* The core keeps every event's age on 16 bits, so this node's CDPs and true pairs carry
  their true age, saturating at 63, for up to 4.19 ms of waiting in the core. A true
  pair sent again after a ``clk_tx`` reset carries its age received plus its residence
  and ``LINK_ALLOW``, where release 2.1 sent 63.
* Both receive FIFOs are read during an index sweep, after ``CTRL.index_clear`` or an
  undrained core reset, so packets are forwarded during the sweep with their true age.
  A lookup during the sweep finds no event, and a CDP addressed here then counts in
  ``CDP_NO_EVENT``.
* An event whose beat 11 is transferred at the last ``clk_sns`` edge before
  ``rst_sns_n`` is asserted counts in ``EV_ACCEPTED`` and ends as ``EV_STALE`` without a
  coincidence packet, because its wait under a stopped sensor clock cannot be measured.
  Every other accepted event reaches the core with its waits measured. The front end
  needs no change.
* A received packet is committed, and can be read by the core, at the first rising edge
  after the edge that samples its last word, or at the second when its start K came in
  the top byte lane. ``rst_rxu_n`` and ``rst_rxd_n`` drop and count in
  ``RX*_RESET_DROP`` the packet in progress and every packet or status packet whose
  commit or taking would fall at or after the first rising edge after the pin falls,
  since that edge can follow a clock stop of any length. A packet whose last word
  arrived one or two cycles before a loss of lock is therefore counted as a reset drop,
  where release 2.1 could forward it late or complete it from words sampled in reset.
* Every error in the received word of a re-alignment, and in the bytes that a
  re-aligning start K skips, is counted besides the re-alignment, so one re-alignment
  can add up to 4 to ``RX*_FRAME_ERR``.
* Forwarded CDPs and true pairs leave with their unused bits zero (CDP ``W3[31:16]``,
  true pair ``W4`` and ``W5[31:16]``) and the CRC over the zeros, whatever they arrived
  with.
* A received packet reaches the core 1 to 3 receive clock cycles sooner than in
  release 2.1 (3 for a true pair), so the link and SerDes latency may be up to 93.0 ns
  in each direction (see Link latency and flow control), against 73.8 ns before.

The interface specification gives each rule (Configuration, Ring stop, Time and age,
Outcomes, Receiving, Resets and Contention), and the specification gives the mechanism
and its crossing latencies.

Release 2.1
-----------

Release 2.1 is the tape-out database. Its RTL, function, pins, outline, clocks,
modes and register map are those of release 2.0, and it is laid out anew from RTL
with 20 groups of spare cells (specification, Spare cells). For the chip:

* The pins, outline and keep-out are release 2.0's. The clock trees were built again
  with the spare flops among their sinks, so the insertion delays moved (table under
  Clocks and port timing). At the slow corner ``clk_core`` arrives at 1.946 ns
  (1.915 ns in release 2.0), ``clk_sns`` at 1.407 ns (1.230), ``clk_rxu`` at 1.256 ns
  (1.266), ``clk_rxd`` at 1.069 ns (1.452) and ``clk_tx`` at 1.256 ns (1.320), so the
  chip balances to release 2.1's Liberty views.
* Power on the sustained workload at the typical corner is 40.85 mW, against
  41.08 mW for release 2.0 (sign-off's power check, run r23). The spare cells never
  switch, and only their flops' clock pins draw power.
* Spare cells: 20 groups of 17 cells, 340 instances and 5,189 um2 in all, each group
  two scan flops (sg13g2_sdfrbpq_1), MUX2, two XOR2, NAND2, NOR2, AOI21, OAI21, two
  inverters, an antenna diode and five tie cells. Every spare instance is named
  ``spare_<group>_<cell>``. The flops hold zero from their first clock edge, each is
  clocked from a leaf of its clock (20 on ``clk_core``, 6 on ``clk_rxd``, 5 each on
  ``clk_rxu`` and ``clk_sns``, 4 on ``clk_tx``), and they are outside the scan chains,
  so the tester's patterns do not change for them. A change in metal alone can use
  them as the ECO notes of the repository describe. The table below, generated from
  the final layout by ``make spare-table``, gives each group's outline and its flops'
  clocks.

  .. include:: spare_groups.rst

* No metal fill. The block has filler cells in its rows but no metal fill, and its
  DRC runs without the kit's density rules. Those rules are global rules of the chip:
  one of them (TM2.c, at least 25 % TopMetal2 over the layout) cannot be met by a
  block whose TopMetal2 is the chip's, and every 800 um window of the block takes in
  a macro or the keep-out. The chip's fill must respect the rules listed under Left
  to the chip.

Release 2.0
-----------

Release 2.0 gates the clocks of 7,938 of the 10,388 registers with 231 clock gates
(specification, Clock gating), laid out anew from RTL. Its function, pins, port edges,
clocks, modes and register map are those of release 1.1. For the chip:

* Power on the sustained workload at the typical corner is 41.1 mW, against 77.4 mW for
  release 1.1 (sign-off's power check, run r20):

  .. csv-table::
     :header: "Part", "Release 1.1 (mW)", "Release 2.0 (mW)"
     :widths: 40, 30, 30

     "Flop clock pins", "40.03", "11.50"
     "Flop data", "2.33", "3.16"
     "Clock gates", "0.00", "0.43"
     "Clock tree leaves", "11.65", "5.89"
     "Clock tree trunk", "6.04", "3.14"
     "SRAMs", "14.85", "14.85"
     "Logic", "2.51", "2.12"
     "Total", "77.42", "41.08"

  Power now follows the event rate more closely than in release 1.x, because a gated
  register group draws clock power only in the cycles in which it loads. Other
  workloads than the sustained one were not measured.
* The outline is smaller: the die is 2,204.16 by 1,769.04 um (3.899 mm2) against
  2,217.6 by 1,780.4 um. The pins keep their edges, layers and order, and each moves
  with the edge that holds it, so the chip needs release 2.0's LEF. The keep-out keeps
  its size at the north-east corner of the core.
* The clock trees pass through the gates, and the Liberty views give their new
  insertion delays (table under Clocks and port timing): ``clk_core`` 1.915 ns at the
  slow corner (1.79 in release 1.1), the link and sensor clocks 1.23 to 1.45 ns (0.93
  to 1.18). The skew fell to 0.131 ns on ``clk_core`` and at most 0.111 ns on the others,
  so the port registers' arrivals lie closer to the mean.
* Scan keeps its eight chains, ``scan_en`` opens every gate, and the chains hold the
  gated registers, so the tester's patterns change with the new chain order.

Release 1.1
-----------

Release 1.1 changes behaviour, and the timing views a little. Its pins, pin shapes
and order, outline, power grid, obstructions and floorplan are those of release 1.0,
and every release cell keeps its place. It is a functional ECO on the routed layout of
release 1.0 (runs r15 and r17), which adds 781 cells with 78 registers and removes 501
cells that the change left without loads; the router rerouted 2,208 nets around them.
Against the views of release 1.0 (runs r14 and r17, read by ``make check-views``):

* LEF: the same pins and shapes. The antenna figures of 25 input pins changed
  (``sns_data`` bits, ``cfg_addr[6]``, ``cfg_wdata[7]``, ``scan_in[2]`` and
  ``scan_in[6]``), whose nets the router moved.
* Liberty: the ``clk_tx`` insertion delay spans 0.666 to 1.071 ns at the slow corner
  (0.796 to 1.008 in release 1.0), so the latest ``txd`` and ``txu`` output margin falls
  by 0.07 ns (``txd_data[13]`` 4.657 ns at the slow corner, 4.727 before) and the
  earliest rises by as much (0.673 ns, 0.602 before). Every other port margin moves by
  0.022 ns or less, and ``clk_rxu`` insertion reaches 0.912 ns (0.867).

What changes in behaviour:

* While ``clk_core`` is stopped or ``rst_core_n`` is asserted, the status packets
  follow the ring stop rule (Core stop). Stops from ``rxu`` are relayed and lapse, and
  a local stop taken with a TX FIFO above 80 % is sent only until both TX FIFOs have
  drained to 10 %. Release 1.0 sends the stop fields of the moment the clock stopped.
* A core reset keeps the local stop while either TX FIFO holds more than 10 %.
  Release 1.0 clears it.
* A ``clk_tx`` reset keeps a relayed stop in force without its refreshes. The status
  packets after the reset carry ``stop = 1``, its ``stop_node`` and ``stop_hops = 0``,
  and ``STATUS.ring_stop``, acquisition and ``STOP_TICKS`` follow it, until the next
  status from ``rxu`` is taken or the stop lapses, at most 205 ticks after its last
  refresh. Such fields leave the downstream nodes' own stop as it is. A status that the
  reset catches before the lanes take it is never taken, for which ``rst_tx_n`` must be
  low for at least 4 ``clk_rxu`` and 1 ``clk_tx`` cycles with ``clk_tx`` running (about
  64 ns). ``NODE`` is now also read in ``clk_rxu``, which
  release 1.1 leaves to the rule that already applies to it (written only while
  acquisition is inactive and both lanes are idle). From release 2.2 it reaches the
  receiver through a handshake (see Release 2.2).
* ``STATUS.ring_stop``, acquisition and ``STOP_TICKS`` follow the relayed stop that the
  lanes hold. ``TXD_STATUS`` and ``TXU_STATUS`` count a status packet once its first
  word has gone out, so a ``clk_tx`` reset no longer counts one that no neighbour saw.

The interface specification gives each rule (Ring stop, Resets, the counters), and
the specification gives the mechanism and its crossing latencies (Stop fields in
release 1.1).

Pins
----

Every signal pin lies on the die edge that faces the unit it connects to, on
Metal2 on the north and south edges and on Metal3 on the east and west edges.

.. list-table::
   :header-rows: 1
   :widths: 10 52 10 28

   * - Edge
     - Pins
     - Layer
     - Faces
   * - South
     - ``sns_data[63:0]``, ``sns_valid``, ``sns_first``, ``sns_ready`` (67)
     - Metal2
     - front end
   * - West
     - ``rxu_data[31:0]``, ``rxu_k[3:0]``, ``txu_data[31:0]``, ``txu_k[3:0]``
       (72)
     - Metal3
     - upstream SerDes
   * - East
     - ``rxd_data[31:0]``, ``rxd_k[3:0]``, ``txd_data[31:0]``, ``txd_k[3:0]``
       (72)
     - Metal3
     - downstream SerDes
   * - North
     - ``scan_*`` and ``pm_*`` (20), ``clk_core``, ``clk_sns``, ``clk_rxu``,
       ``clk_rxd``, ``clk_tx`` (5), ``por_n``, ``rst_core_n``, ``rst_sns_n``,
       ``rst_rxu_n``, ``rst_rxd_n``, ``rst_tx_n`` (6), ``cfg_*`` (83)
     - Metal2
     - tester, power manager, clock generator, register master

The north pins run from west to east in the order of the table, the clock pins
together just north of the die centre. No pin lies within the keep-out's span of
the north or east edge. The supply pins are described below.

Power supply
------------

The block's grid has Metal1 rails, Metal5 stripes and TopMetal1 stripes. The
Metal5 stripes also feed the SRAMs over their Metal4 supply pins, and each
macro's ``VDD!`` and ``VDDARRAY!`` join ``VDD``. The supply pins of the block
are its TopMetal1 ``VDD`` and ``VSS`` stripes, which run north to south across
the core, 2.2 um wide, in pairs at a pitch of 75.6 um. The stripes whose line
crosses the keep-out end below it. The block uses no TopMetal2.

The chip must run TopMetal2 straps east to west over the block, in ``VDD`` and
``VSS`` pairs at a pitch of at most 150 um, with the outermost pairs within
75 um of the north and south core edges. Each strap connects to every TopMetal1
stripe of its net that it crosses. Sign-off feeds the block's grid at those
crossings, and the static drop limit of 3 % per rail is measured from them at
the typical corner with the activity of the sustained workload. Run r20 fed the
analysis of release 2.0 at the crossings of 12 strap pairs, 340 on ``VDD`` and 342 on
``VSS``, and read a drop of 0.050 % (0.60 mV) on ``VDD`` and 0.062 % (0.75 mV) on
``VSS``. The drop from the
chip's pads to the straps adds to it and belongs to the chip's own budget.

Keep-out
--------

The keep-out is the north-east 250 by 250 um of the core, x 1,944.1 to 2,194.1
and y 1,507.7 to 1,757.7, and it continues to the die's
north and east edges. The chip places its temperature and process monitor there,
so that the monitor tracks the heat of the SPAD array, and wires it from the
north or east. The keep-out holds no cell, signal wire or grid of the block.

The LEF view obstructs Metal1 to TopMetal1 over the whole outline, the keep-out
included, so the chip's router takes no route through the block on those layers.
The chip must therefore treat the keep-out as free for the monitor and its
wiring in its own floorplan, since the abstract does not show it. TopMetal2 is
free over the whole outline.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 38

   * - Clock
     - Source
     - Period
     - Port registers
   * - ``clk_core``
     - chip clock generator, gated at the root
     - 8.333 ns
     - ``cfg_*``, ``pm_*`` (both asynchronous, synchronized inside)
   * - ``clk_sns``
     - front-end readout
     - 10.0 ns
     - ``sns_*``
   * - ``clk_rxu``
     - recovered by the upstream SerDes
     - 12.8 ns
     - ``rxu_*``
   * - ``clk_rxd``
     - recovered by the downstream SerDes
     - 12.8 ns
     - ``rxd_*``
   * - ``clk_tx``
     - SerDes transmit PLL
     - 12.8 ns
     - ``txu_*``, ``txd_*``

Every port budget counts from the mean arrival of the clock at the block's
registers, not from the clock pin. The registers outside the block that launch
or capture port data (the front end's data and ready registers and the SerDes
word registers) must see their clock edge at the same time as the block's
registers, so the chip's tree must reach the block's clock pin earlier than
those registers, by the block's insertion delay at each corner. For the receive
clocks this means that the SerDes output timing is referred to the recovered
clock as it arrives at the block's registers, not at the SerDes clock output.

Inside the block each clock reaches its registers at most 2.7 ns after its pin,
with a skew of at most 0.6 ns on ``clk_core`` and 0.5 ns on the other clocks.
The Liberty view of each corner gives the earliest and latest arrival of every
clock at its registers (the minimum and maximum clock tree path of the clock
pin), and ``make clock-report`` measures both at every corner from the routed
layout. The chip balances the front end and the SerDes to the mean arrival,
which lies between the two. ``make clock-report`` measured these on the routed
layout of release 2.2 (run r30):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Latest arrival (skew)
     - Slow, 1.08 V, 125 C
     - Typical, 1.2 V, 25 C
     - Fast, 1.32 V, -40 C
   * - ``clk_core``
     - 2.110 ns (0.127)
     - 1.343 ns (0.080)
     - 0.913 ns (0.058)
   * - ``clk_sns``
     - 1.294 ns (0.032)
     - 0.845 ns (0.018)
     - 0.591 ns (0.018)
   * - ``clk_rxu``
     - 1.292 ns (0.063)
     - 0.851 ns (0.051)
     - 0.599 ns (0.049)
   * - ``clk_rxd``
     - 1.187 ns (0.120)
     - 0.763 ns (0.076)
     - 0.516 ns (0.058)
   * - ``clk_tx``
     - 1.641 ns (0.116)
     - 1.095 ns (0.077)
     - 0.782 ns (0.069)

The chip must balance to each corner's own figure rather than scale the slow one.
The earliest arrival is the latest less the skew.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Clock
     - Budget outside the block
   * - ``sns_data``, ``sns_valid``, ``sns_first``
     - ``clk_sns``
     - arrive at most 4.5 ns after the clock edge
   * - ``sns_ready``
     - ``clk_sns``
     - 4.0 ns from the pin to the front end's capture edge
   * - ``rxu_*``, ``rxd_*``
     - ``clk_rxu``, ``clk_rxd``
     - arrive at most 5.1 ns after the clock edge
   * - ``txu_*``, ``txd_*``
     - ``clk_tx``
     - 5.8 ns from the pin to the SerDes capture edge
   * - ``cfg_*``, ``pm_*``
     - none
     - four-phase handshakes, below

The minimum external delay is 0 ns on every port. Input data must stay stable
until the clock has reached the port registers, and output data may change as
soon as it has.

The SerDes delivers 8b/10b-decoded words of 32 bits with one K flag per byte,
one word per cycle of its recovered clock. Byte lanes may arrive rotated, since
each receiver aligns on the first packet-start K character after its reset. No
elastic buffer or clock correction is needed in the SerDes, because each
receiver runs on its own recovered clock and the block crosses into the core
itself. Idle words in both directions are commas (``0xBCBCBCBC`` with all four
K flags set).

Resets
------

``por_n`` resets the whole block, including the state that must outlive a clock
stop (crossing pointers, configuration, counters and time bases). Each
``rst_<domain>_n`` resets its own domain and nothing else. All six resets are
asynchronous and active low, and the block synchronizes their release to each
clock, so the chip may release them at any phase. The chip must keep to these
rules:

- ``por_n`` is held low until ``VDD`` is within its range. Its release needs
  no running clock.
- Each ``rst_<domain>_n`` is low whenever its clock is absent. It is asserted
  no later than the clock stops, so that the domain's port outputs go inactive
  at once.
- After the clock returns, ``rst_<domain>_n`` stays low for at least 4 cycles
  of that running clock before it is released. The logic of a domain resets
  synchronously and needs these edges.
- A clock stops and starts with full pulses only. A recovered clock that can
  run fast or carry short pulses while its lane loses lock must be gated
  glitch-free on the loss-of-lock indication, at the same time as its reset is
  asserted.
- ``rst_rxu_n`` and ``rst_rxd_n`` are asserted when their lane loses lock. The
  receiver's reset clears at once the hold that the neighbour last reported. A
  neighbour whose link stays locked while its ``rst_tx_n`` is held low sends no
  status, and its last hold lapses after ``HOLD_LAPSE`` ticks (13.12 us out of
  reset).

A domain in reset accepts nothing at its port: ``sns_ready``, ``cfg_ack`` and
``pm_stop_ack`` stay low and the transmit outputs send idles. A SerDes cannot
be held off, so words that reach a receiver in reset are dropped and counted.
Packets already in the TX FIFOs survive a ``clk_tx`` reset, and a packet cut by
a relock is sent again whole.

Core stop
---------

``clk_core`` is stopped only through ``pm_stop_req`` and ``pm_stop_ack``, which
are levels:

#. The power manager raises ``pm_stop_req`` and holds it high.
#. The block stops acquisition at the next event boundary, empties the input
   buffer and estimator, closes every history and pending-pair entry as a
   counted outcome, stops reading the receive FIFOs and publishes every packet
   already taken. It then raises ``pm_stop_ack``.
#. Software may read the counters while ``pm_stop_ack`` is high and the clock
   still runs.
#. The power manager may then gate ``clk_core`` at the root and assert
   ``rst_core_n``, but never while ``cfg_req`` or ``cfg_ack`` is high.
#. To restart, the clock is ungated and ``rst_core_n`` released as the reset
   rules require. When ``pm_stop_req`` falls, ``pm_stop_ack`` falls and the
   block resumes. If the request is still high when the core leaves reset,
   the block drains again at once (it is already empty) and raises the
   acknowledge.

The power manager may also lower ``pm_stop_req`` before ``pm_stop_ack`` rises.
The drain then stops where it is and the block resumes.

During the stop ``clk_tx`` goes on sending what is in the TX FIFOs, and the
receivers go on filling their FIFOs. A hold reported when the clock stopped
is released once the TX FIFO has drained to 10 %, or at once when the core
reset is asserted. From release 1.1 the node stays transparent to the ring stop
while its core is stopped or in reset: stops from ``rxu`` are relayed and lapse,
and a stop taken with a TX FIFO above 80 % is sent only until both TX FIFOs have
drained to 10 %. In release 1.0 the stop fields keep their values until the core
runs again, so such a stop holds acquisition in the whole ring for the length of
the core stop. Coincidence packets that are in the ``rxu`` FIFO
when the core leaves reset are dropped and counted, because their waiting time
is not known. A core reset without a drain is also allowed, but
the core then sweeps its bin index for 256 cycles before it matches anything,
and the work that the reset discards is counted where it is lost (interface,
Resets). A packet whose reading the reset cuts is flushed whole and counted, and
none of its words is sent.

The counters of the other domains go on counting during the stop and are
brought up to date when the core restarts. Every count is kept over a stop of
up to 52.3 us. For a longer stop the power manager can run ``clk_core`` for
at least 4 cycles every 52.3 us, with ``pm_stop_req`` still high, which brings
the counters up to date, or software reads the counters before the stop and
accepts that the receive, status, hold and resend counts can then be short by
a multiple of their range.

Register port
-------------

The register master keeps ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` stable
from before ``cfg_req`` rises until it sees ``cfg_ack`` high. ``cfg_rdata`` is
loaded one core cycle before ``cfg_ack`` rises, and the paths from the input
pins and to ``cfg_rdata`` are bounded to one core period inside the block. The
master must synchronize ``cfg_ack`` into its own clock before it samples
``cfg_rdata``. Bits 31:16 of ``cfg_wdata`` are not read by any register, and
the chip may tie them. Accesses are served only while the core runs. While the
core is in reset ``cfg_ack`` stays low and a request waits.

Sensor front end
----------------

An event is 12 beats of ``sns_data``, and a beat is taken on each ``clk_sns``
edge at which ``sns_valid`` and ``sns_ready`` are both high. ``sns_first`` must
be high with beat 0 of every event and low with every other beat. After a
sensor reset the block discards beats until it sees ``sns_first``, and a
``sns_first`` at any other beat is counted as a framing error, so the front end
must drive it on every event, not only after a reset. ``sns_ready`` falls only
between events.

The age of an event is counted from its arrival at the sensor port, and the
time that beat 0 waits there while ``sns_ready`` is low is measured and added.
Time spent in a queue inside the front end is not seen. The front end must
therefore offer every event at the port within a fixed latency of its
detection, the same in every module, plus at most the transfer of one earlier
event (12 beats, 120 ns). An event that would wait longer must be dropped by
the front end rather than queued. Any unmeasured wait must stay well inside
the 0.596 us between the 3.5 us limit on compared ages and the 4.096 us period
of the event time.

Link latency and flow control
-----------------------------

Each transmit lane holds its data packets while the neighbour reports the FIFO
that the lane feeds at 80 % or more. Every word that reaches that FIFO after it
crosses 80 % must fit in the remaining 20 %. The pair TX FIFO is the smaller
(256 words), so its headroom of 51 words sets the bound. At one word per
12.8 ns this is 652.8 ns.

The words to be absorbed are those that the downstream neighbour sends on its
``txu`` from the moment the crossing is detected until its hold takes effect
and its packet in progress ends, together with the words already on their way
at the crossing. The fixed terms are listed below, with each synchronizer taken
at 3 cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 60 22 18

   * - Step
     - Allowance
     - ns
   * - Fill and level registered in the core and carried into ``clk_tx``
     - 2 ``clk_core`` and 3 ``clk_tx`` cycles
     - 55.1
   * - Packet in progress on this node's ``txd`` (coincidence or status)
     - 2 words
     - 25.6
   * - Status packet
     - 2 words
     - 25.6
   * - Link and SerDes, downstream
     - L
     -
   * - Neighbour's receiver: port register, alignment, CRC check, hold flag
     - 4 ``clk_rxu`` cycles
     - 51.2
   * - Neighbour's hold flag into its ``clk_tx``
     - 3 ``clk_tx`` cycles
     - 38.4
   * - Packet in progress on the neighbour's ``txu`` (longest, true pair)
     - 6 words
     - 76.8
   * - Link and SerDes, upstream
     - L
     -
   * - Rest of a 6-word packet before its CRC is checked
     - 5 words
     - 64.0
   * - This node's receiver: port register, alignment, delimiting, CRC check
     - 3 ``clk_rxd`` cycles
     - 38.4
   * - Committed packet count into ``clk_core`` and the write pointer (3
       cycles), a packet of the pair unit in progress (6 cycles) and forwarding
       to the TX FIFO (2 cycles)
     - 11 ``clk_core`` cycles
     - 91.7
   * - Total without the link
     - 36.5 words
     - 466.8

The receiver publishes each packet at the edge of its commit, so no cycles are
added between the CRC check and the crossing. This leaves 186.0 ns for the two
link crossings. The link and SerDes latency (L), from the block's transmit pins
to the neighbour's receive pins, with serialization, the channel, clock
recovery, deserialization and word alignment included, must therefore be at
most 93.0 ns in each direction, which is 7.2 words. A SerDes whose latency is a
whole number of words may take 7 words (89.6 ns) each way. For the coincidence TX FIFO (102 words of headroom) the
status travels on ``txu`` behind packets of up to 6 words, while the packets to
be absorbed are of 2 words. The same count leaves it more than 400 ns per
direction, so the pair FIFO sets the bound.

The count covers the words that the neighbour sends. This node's own CDPs and
true pairs enter the same FIFO, but they start only while it holds fewer than
205 words, except during a drain, so they leave the headroom to the link. A
longer link, or a packet that waits in the receive FIFO beyond the 11 core
cycles above, can still fill the FIFO. In every such case a packet that finds
the FIFO full is dropped and counted, and nothing is lost uncounted.

Scan and test mode
------------------

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, and no
chain crosses a clock domain. Chains 0 to 3 run on ``clk_core``, and chains 4
to 7 on ``clk_sns``, ``clk_rxu``, ``clk_rxd`` and ``clk_tx`` in that order.
The longest chain holds 1,679 flops in run r13, so one load takes about 67 us.
The tester drives all five clock pins at 25 MHz in shift and may pulse them
together. ``scan_en`` selects shift and also enables every clock gate.
``scan_mode`` is held high throughout test and bypasses the reset
synchronizers, so ``por_n`` and the domain resets reach their flops directly
and must be held high during shift. Since the logic resets synchronously, a
``por_n`` pulse in test mode must span at least one edge of every clock, or the
synchronously reset flops keep their state. In functional operation ``scan_en`` and
``scan_mode`` are tied low. The shift SDC gives the port timing of
``scan_in`` and ``scan_out``.

The SRAM macros are not covered by scan, because their enables are held low
while ``scan_en`` is high, and no memory test access reaches the block's pins.

SRAM macros
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Macro
     - Count
     - Use
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 3
     - input buffer (two), pair TX FIFO
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - coincidence TX FIFO
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - bin index, even and odd banks
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - event history, pending-pair buffer

The BIST ports of every macro are tied off inside the block and every ``DLY``
pin is tied to 1, as the macro data sheet requires.

Left to the chip
----------------

The block's sign-off covers its own layout, and these checks remain for the
chip:

- Metal fill and density. The block carries filler cells in its rows but no
  metal fill, and its DRC ran without the kit's density rules, which are rules of
  the whole chip. The chip fills the block's area with its own and checks density
  over the whole die. The kit's density deck on the block's GDS alone (``make
  density-report``, release 2.2) gives the rules that the block misses without
  fill, with the block's own figures, which the chip's fill must make up over the
  block's area; every other density rule of the deck passes on the block alone.
  The windows take in the macros, whose own metal counts, and the keep-out, which is
  the chip's to fill. The block's sign-off extracted no fill, so its timing
  margins (setup 0.24 ns and hold 0.06 ns at the worst) must cover the fill's added
  capacitance, which the chip checks with its own extraction.

  .. include:: density.rst

- The SRAM layouts. The block's DRC and LVS treat the eight macros as black
  boxes: their pins are compared, and spacing and shorts to their metal are
  checked, but the layers inside them are not. The chip's DRC must read the
  macros' full layouts, which the block's GDS contains.
- The SRAM fast corner. The kit models the macros at -55 C for the fast corner,
  so hold at ``fast_1p32V_m40C`` was checked with that model beside the -40 C
  cells, and the block's fast Liberty view carries the same mix. The chip must
  sign off its fast corner with the same views, or with a -40 C model of the
  macros if one becomes available, and recheck the block's hold then.
- On-chip variation. The Liberty views are written without the 5 % derates of
  the block's sign-off, so their early and late arcs carry the same delays. The
  chip applies its own derates to them.

Delivered views
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - View
     - Contents
     - Sets
   * - GDS
     - full layout, with the SRAM macros merged
     - one
   * - LEF
     - outline, pins, supply stripes, obstructions from Metal1 to TopMetal1
       over the whole outline
     - one
   * - Liberty
     - port arcs, clock tree paths (insertion delays), pin loads
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
   * - Netlist
     - routed Verilog with the scan chains stitched, filler cells left out
     - one
   * - SPEF
     - parasitics of the routed block
     - one for each corner
   * - SDC
     - clocks, port budgets and exceptions
     - ``func``, ``shift``

``make all`` builds every view of release 2.2 from the flow's routed database in
``build/flow/final``. The timing views are written one corner to a session of the
router, because with several corners loaded the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the next level. The kit's extraction
rules hold one process model, so the three SPEF files carry the same parasitics. The
SDC views are written out in full and source no file. Their port budgets refer to the
clock pin of one register of each clock, the one nearest that clock's mean arrival, so
they are read with the netlist view.

``make check-views`` reads each view back as the chip does and fails on any
fault. It holds the LEF to the pins by edge and layer above, the supply pins to
TopMetal1 and the obstructions to the keep-out. It holds each Liberty view's
arcs to the port budgets at its corner, with a setup arc on every clocked input,
a hold arc on every input with a budget and clock-to-output arcs on every output,
and requires every insertion and clock-to-output delay to fall from the slow view
to the typical and the fast. It reads each SDC view with the netlist view
and the kit's cell libraries alone, and proves the netlist view equal to the RTL.
``make check-views-bad`` shows each of these checks failing on a view with one
fault.
