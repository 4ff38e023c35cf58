Manadora-CEP specification
==========================

Manadora-CEP is the event processor and ring coincidence engine of one detector-module
ASIC, built flat in IHP SG13G2 at 120 MHz with about 53,000 placed cells and eight SRAM
macros. What is seen at its ports and registers is given in the Manadora-CEP
interface document. This specification gives its units, clocking, memories, size,
floorplan and the derivations behind them.

The design follows the data. Events enter on the south edge in ``clk_sns``, wait in the
input buffer, and are read by the core at one beat per cycle. The estimator turns each
event into a record of time, energy and centroid, which the history stores and the bin
index files by its 4 ns bin. Coincidence packets arrive from the west in ``clk_rxu``,
are looked up against the bin index at one packet per core cycle, and leave on the east
in ``clk_tx``. Pair packets run the other way, from ``clk_rxd`` on the east to
``txu`` on the west. Between the two, the pair unit holds the roles of matched events
and builds CDPs and true pairs.

Clocks and resets
-----------------

.. csv-table::
   :header: "Clock", "Period", "Setup uncertainty", "Domain contents", "Placed near"
   :widths: 12, 10, 12, 44, 22

   "``clk_core``", "8.333 ns", "0.25 ns", "input-buffer read, estimator, match, history, pair unit, forwarding, flow control, drain, registers, core sides of all FIFOs", "centre"
   "``clk_sns``", "10.0 ns", "0.3 ns", "``sns_if``, input-buffer write ports", "south, between the input buffers"
   "``clk_rxu``", "12.8 ns", "0.4 ns", "``u_ring_rxu`` and its FIFO storage", "west"
   "``clk_rxd``", "12.8 ns", "0.4 ns", "``u_ring_rxd`` and its FIFO storage", "east"
   "``clk_tx``", "12.8 ns", "0.4 ns", "``ring_tx``, both TX FIFO read ports", "both lanes: ``txu`` west, ``txd`` east"

All five clocks are asynchronous to each other. Hold uncertainty is 50 ps everywhere.
In ``shift`` mode the tester drives every clock port at 25 MHz (40 ns) under the same
clock names. Each tree has at most 2.7 ns insertion delay, with skew at most 0.6 ns on
``clk_core`` and 0.5 ns on the others. The ``clk_tx`` tree spans the block, because its
two lanes sit at opposite edges, so its skew budget is spent on the width of the block
and ``ring_tx`` keeps no path between the lanes other than the fills and the time base.
Every port budget is counted from the mean clock arrival at the port registers, so
chip integration balances the front-end and SerDes clocks to the block's insertion
delay as the integration notes state.

Each domain has one ``rst_sync`` with three outputs (see Units). ``por_<d>_n`` and
``rst_<d>_n`` are asynchronous resets, checked for recovery and removal, and each is
built as a buffer tree from its ``rst_sync`` so that its release spread within the
domain is at most 1.5 ns. ``por_core_n`` reaches about 3,000 flops (counters,
registers, pointers) and is the largest. ``srst_<d>_n`` is an ordinary synchronous
input and is timed as data, which is how the core's reset reaches its thousands of
control flops without a release-spread problem. ``scan_mode`` bypasses all three.
Every flop that a domain reset clears but that feeds a surviving flop or an SRAM pin
uses ``srst_n``, so surviving state changes only at clean edges. The exceptions are
the stale mark of the input buffer (see Sensor domain) and the step of each receiver's
committed packet count (see Ring domains).

.. csv-table::
   :header: "Crossing", "From, to", "Method"
   :widths: 26, 18, 56

   "Input buffer", "sns, core", "SRAM; published event count, 6-bit Gray, one step per event at the edge of its beat 11 write; slot wait table and stale marks read only for published slots"
   "Input buffer release", "core, sns", "released event count, 6-bit Gray"
   "Receive FIFOs", "rx, core", "32 x 32 flops; committed packet count, 5-bit Gray, one step per packet at the edge of its commit; the core adds each packet's length from the type bits of its first word and reads words only within committed packets"
   "Receive FIFO release", "core, rx", "start of the packet being read, in pairs of words, 5-bit Gray, stepped one pair per core cycle"
   "TX FIFOs", "core, tx", "SRAM; committed write pointer, 10-bit or 9-bit Gray, stepped"
   "TX FIFO release", "tx, core", "committed read pointer, Gray, stepped"
   "tx time base", "tx, core", "8-bit Gray, one step per tick"
   "Relay, stop, relayed stop and lane configuration mailboxes", "rxu, tx (release 1.1); core, tx; tx, core; core, tx", "toggle request and acknowledge through ``sync_bit``, fields held while pending"
   "Hold flags, levels", "rx, tx; core, tx; core, sns; sns, core; tx, core", "``sync_bit``; from release 1.1 also ``core_alive`` and the core's ``arst_n`` (core, tx)"
   "Remote counters", "sns, rx, tx to core", "Gray counts of 8 to 13 bits"
   "Receiver configuration", "core, rx", "``NODE`` and ``HOLD_LAPSE`` held in ``cfg_regs``; toggle request and acknowledge through ``sync_bit``, copies loaded in the receive domain"
   "``cfg_req``, ``pm_stop_req``", "pins, core", "``sync_bit``; ``cfg_addr``, ``cfg_we``, ``cfg_wdata`` and ``cfg_rdata`` bounded to one core period"

Memories
--------

Every SRAM output is captured in a flop next to its pins with no logic in between,
because at the slow corner the 512-deep macros deliver read data 6.4 to 6.6 ns after
the clock. The BIST pins are tied off and ``*_DLY`` is tied to 1. Pins of every macro
lie on its south edge in R0.

.. csv-table::
   :header: "Instance", "Macro", "Size (um)", "Area (mm2)", "Ports", "Contents"
   :widths: 15, 24, 15, 9, 17, 20

   "``u_ibuf0``, ``u_ibuf1``", "RM_IHPSG13_2P_256x32", "702.83 x 136.97", "0.0963 each", "A sns write, B core read", "beat bits 31:0 and 63:32, 21 events"
   "``u_history_ram``", "RM_IHPSG13_1P_512x64", "784.48 x 191.34", "0.1501", "core", "event records"
   "``u_bin_even``, ``u_bin_odd``", "RM_IHPSG13_2P_512x16", "402.61 x 219.77", "0.0885 each", "A lookup, B insert and clear", "bin words"
   "``u_pending_ram``", "RM_IHPSG13_1P_512x64", "784.48 x 191.34", "0.1501", "core", "pending words"
   "``u_coin_fifo``", "RM_IHPSG13_2P_512x32", "685.49 x 219.77", "0.1507", "A core write, B tx read", "``txd`` lane"
   "``u_pair_fifo``", "RM_IHPSG13_2P_256x32", "702.83 x 136.97", "0.0963", "A core write, B tx read", "``txu`` lane"
   "Total", "", "", "0.9166", "", ""


Units
-----

The block is one flat level, ``manadora_cep``. The top module instantiates the units
below, the eight SRAM wrappers, the crossing modules and one ``rst_sync`` per clock
domain, and contains no other logic. Units are named as in the table, and each is one
module in one file of the same name.

.. csv-table::
   :header: "Instance", "Module", "Clock", "Job"
   :widths: 18, 16, 10, 56

   "``u_sns_if``", "``sns_if``", "sns", "sensor port, input-buffer write, publishes whole events"
   "``u_ibuf_reader``", "``ibuf_reader``", "core", "reads one beat per cycle, stamps publication, computes the birth time"
   "``u_est_time``", "``est_time``", "core", "skew correction and event time"
   "``u_est_sums``", "``est_sums``", "core", "energy and centroid numerators, starts the dividers"
   "``u_div_x``, ``u_div_y``", "``divider``", "core", "pipelined centroid quotients"
   "``u_history``", "``history``", "core", "history RAM, insertion, match-state array, retirement and time-out walkers"
   "``u_bin_index``", "``bin_index``", "core", "both bin banks, lookup read and bypass, insert and clear, sweep, index-dirty flag"
   "``u_match_engine``", "``match_engine``", "core", "lookup pipeline E0 to E4"
   "``u_pair_unit``", "``pair_unit``", "core", "record queue, pending-pair RAM, roles, CDPs and true pairs"
   "``u_ring_fwd``", "``ring_fwd``", "core", "TX FIFO write arbitration, forwarding, rxd dispatch, stamps"
   "``u_flow_ctrl``", "``flow_ctrl``", "core", "core time base, fills, local and ring stop, acquisition"
   "``u_drain_ctrl``", "``drain_ctrl``", "core", "``pm_stop`` protocol, drain sequence, flushes"
   "``u_cfg_regs``", "``cfg_regs``", "core", "register port, configuration, counters, state registers"
   "``u_ring_rxu``, ``u_ring_rxd``", "``ring_rx``", "rxu, rxd", "alignment, delimiting, CRC check, receive FIFO write side, status"
   "``u_ring_tx``", "``ring_tx``", "tx", "both lanes: FIFO read side, commit, ages, CRC, status, idles, tx time base"
   "``u_rx_fifo_rxu``, ``u_rx_fifo_rxd``", "``rx_fifo_read``", "core", "core side of a receive FIFO, flush"
   "``u_tx_fifo_coin``, ``u_tx_fifo_pair``", "``tx_fifo_write``", "core", "core side of a TX FIFO, commit per packet"
   "``u_rst_core`` and four more", "``rst_sync``", "each", "the three resets of one domain"

.. csv-table::
   :header: "Instance", "Wrapper", "Port A", "Port B"
   :widths: 18, 18, 32, 32

   "``u_ibuf0``, ``u_ibuf1``", "``sram_tp_256x32``", "``sns_if`` write, bits 31:0 and 63:32", "``ibuf_reader`` read"
   "``u_history_ram``", "``sram_sp_512x64``", "``history``", ""
   "``u_bin_even``, ``u_bin_odd``", "``sram_tp_512x16``", "``bin_index`` lookup read", "``bin_index`` insert, clear, sweep"
   "``u_pending_ram``", "``sram_sp_512x64``", "``pair_unit``", ""
   "``u_coin_fifo``", "``sram_tp_512x32``", "``u_tx_fifo_coin`` write", "``ring_tx`` ``txd`` lane read"
   "``u_pair_fifo``", "``sram_tp_256x32``", "``u_tx_fifo_pair`` write", "``ring_tx`` ``txu`` lane read"

Conventions
~~~~~~~~~~~

Every unit has ``clk``, ``por_n`` and ``srst_n`` of its domain, and units with
port-facing outputs also ``arst_n``. They come from that domain's ``rst_sync``:

* ``por_n`` (``por_<d>_n``) is asynchronous reset for state that survives a domain
  reset: crossing pointers and their synchronized copies, registers, counters, time
  bases, the index-dirty flag;
* ``arst_n`` (``rst_<d>_n``) is asynchronous reset for port-facing handshake outputs
  only (``sns_ready``, ``cfg_ack``, ``pm_stop_ack``, the link outputs) and for the
  few flags that feed only a synchronizer in another domain (``acq_active``,
  ``sns_quiet``, the ``hold`` of each ``ring_rx``, the four threshold levels of
  ``flow_ctrl``), from release 1.1 for the waiting and loading flags of the relay
  mailbox of ``u_ring_rxu``, and for ``reset_mark_n`` of each ``ring_rx``, which
  only ``reset_seen_n`` and the step of ``commit_gray`` sample;
* ``srst_n`` (``srst_<d>_n``) is synchronous reset for every other control flop of
  the domain, which each ``ring_rx`` brings forward by one edge at its assertion
  (``rx_srst_n``).

Data flops that are always written before they are read have no reset. These are the
pin and capture registers, FIFO storage, the transmit prefetch queues and the
receivers' tentative write pointers.

Signals are active high unless named ``_n``. A width written N x W is a packed array
``[N-1:0][W-1:0]`` whose element 0 is in the low bits (``fifo_words``, ``cnt_gray`` and
the like), and ``cfg_skew`` is ``[15:0][15:0]`` with channel *i* in element *i*. Where a
row lists several counts for one bus, element 0 is the first listed. A "pulse" is high
for one cycle per item. Gray buses change by one step per source cycle and are
synchronized by the receiving unit with ``sync_bit``. All counts that go to ``cfg_regs``
from the core are pulses, except where a width is given. Input pins go straight into a
flop, which captures every cycle, and output pins come straight from a flop.
Configuration inputs named ``cfg_*`` come from ``cfg_regs`` and are listed per unit
without further comment.

The sensor ready is the one exception to the rule for input pins. The next value of
``sns_ready`` is decided from ``sns_valid`` and ``sns_first`` at the pins and from the
``sns_ready`` flop, through three gates into that flop. The ready for the next edge
must know whether the coming edge transfers beat 0 or beat 11, so that ready never
falls inside an event. These paths have the sensor input budget: the pins settle
4.5 ns into the 10 ns period, and the rest of the period is left for the gates.

Wrappers and crossing modules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_sync`` (one per domain, clock of that domain):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``clk``", "in", "1", "domain clock"
   "``scan_mode``", "in", "1", "bypass: each output follows its asynchronous input"
   "``por_pin_n``", "in", "1", "``por_n`` pin"
   "``rst_pin_n``", "in", "1", "the domain's reset pin"
   "``por_sync_n``", "out", "1", "asserted with ``por_pin_n``, released at the second edge after it rises"
   "``rst_async_n``", "out", "1", "asserted with ``por_pin_n & rst_pin_n``, released at the second edge"
   "``rst_sync_n``", "out", "1", "two-flop synchronized copy of ``por_pin_n & rst_pin_n``, flops cleared by ``por_pin_n``; falls at the second edge after the pin falls and rises at the same edge as ``rst_async_n``"

``sync_bit`` (parameter ``WIDTH``, default 1): ``clk``, ``rst_n`` (asynchronous clear
to 0), ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``. Two flops per bit, each bit independent,
so it is used only for levels and Gray codes. The first stage of a receiving unit's
synchronizer is always a ``sync_bit`` flop.

``gray_stepper`` (parameter ``WIDTH``): ``clk``, ``rst_n``, ``target[WIDTH-1:0]``
(committed binary pointer), ``gray[WIDTH-1:0]`` (published Gray pointer, a flop),
``value[WIDTH-1:0]`` (binary of the published pointer). The published pointer steps by
one per cycle toward the target, so its Gray code changes by one bit per cycle.

``clock_gate``: ``clk``, ``en``, ``test_en``, ``gclk``, built on sg13g2_slgcp_1, with
``test_en`` always ``scan_en``. Every clock gate of the block is one (see Clock
gating). The gate of the configuration bank in ``cfg_regs`` takes as ``en`` the write
strobe or ``por_n`` low, so the bank also sees clock edges during a power-on reset,
which a simulation that starts with ``por_n`` already low needs to reset it.

SRAM wrappers (``sram_tp_256x32``, ``sram_sp_512x64``, ``sram_tp_512x16``,
``sram_tp_512x32``) take ``scan_en`` and per port ``clk``, ``en``, ``we``, ``addr``,
``wdata`` and ``rdata``. Read data is valid after the edge that follows the read edge
and must be captured into a flop at that edge with no logic before it. No design
reads and writes one address in the same cycle on the two ports of a macro.

``rx_fifo_read`` (core side of one receive FIFO, parameter ``AW``, 5 in ``manadora_cep``
for 32 words):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``fifo_words``", "in", "32 x 32", "storage flops of ``ring_rx``, stable within committed packets"
   "``commit_gray``", "in", "5", "count of packets committed by ``ring_rx``, Gray, modulo 32"
   "``rd_gray``", "out", "5", "``packet_start`` halved (pairs of words), Gray, from a ``gray_stepper``, to ``ring_rx``"
   "``word0``, ``word1``", "out", "32, 32", "the two words at the read pointer (combinational from the storage)"
   "``avail``", "out", "6", "words of counted packets from the read pointer, zero-extended to 7 bits at the consumers"
   "``pop``", "in", "2", "words consumed this cycle, 0 to 2, never more than ``avail``"
   "``packet_end``", "in", "1", "pulse from a flop of the consumer, in the cycle after the last pop of a packet"
   "``flush``", "in", "1", "pulse: drop every packet committed at this edge, one packet per cycle"
   "``flushing``", "out", "1", "flush in progress; the consumer must not pop"
   "``cnt_flush``", "out", "1", "pulse per flushed packet, from a flop, one cycle after the drop"

The receiver publishes a count of committed packets, which steps once per packet at the
edge of its commit, so that a packet never waits for its publication. The core adds one
packet per cycle to its write pointer (``counted``, ``write_pointer``), with the length
that bits 31:30 of the packet's first word give (0x1C, 0x7C and 0x9C are the only types
stored), and reads those bits only for a packet that the synchronized count shows. One
packet per cycle keeps up with the reads, which take at most one packet per cycle.
During a flush the count stops at the packets committed at the flush edge
(``flush_count``) until they are dropped, so the packets that arrive after that edge are
kept. Every packet is an even number of words, so the read side crosses back in pairs of
words and steps one pair per core cycle, which keeps up with the two words per cycle that
the core can read. The read pointer is kept in words inside, because ``ring_fwd`` pops
single words while it copies a packet.

A second pointer, ``packet_start``, holds the start of the packet being read. It takes
the read pointer when ``packet_end`` is high and ``srst_n`` is high, and after every
packet dropped by a flush. It is the pointer that is published, so the words of a
packet stay protected until it ends, and the receiver sees up to one packet less room
until one cycle after the last pop of the packet. Both pointers, the packet count and
the write pointer are reset by ``por_n`` only. While ``srst_n`` is low the read pointer returns to ``packet_start`` at every
edge, so a packet whose reading a core reset cut is read again from its first word and
is flushed whole after the reset. The exception is the edge right after a flush drop,
at which ``packet_start`` moves past the dropped packet and the read pointer stays, so a
drop is final as soon as it is counted.

``tx_fifo_write`` (parameter ``AW``, 9 for the coincidence FIFO and 8 for the pair
FIFO):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``wr_valid``", "in", "1", "write ``wr_word`` at the working write pointer this edge"
   "``wr_word``", "in", "32", "FIFO word (formats under Internal buses)"
   "``wr_commit``", "in", "1", "with the last word of a packet: the committed pointer moves to the working pointer"
   "``room``", "out", "AW+1", "free words counted from the working pointer, registered"
   "``fill``", "out", "AW+1", "committed words not yet committed as sent by the lane, registered; release 1.1: reset by ``por_n`` only, so it is kept through a core reset"
   "``a_en``, ``a_we``, ``a_addr``, ``a_wdata``", "out", "1, 1, AW, 32", "port A of the macro, from flops, so a word reaches the macro one cycle after ``wr_valid``; ``a_we`` is tied high"
   "``wr_gray``", "out", "AW+1", "published committed write pointer, from a ``gray_stepper``"
   "``rd_gray``", "in", "AW+1", "committed read pointer from ``ring_tx``"

A core reset returns the working pointer to the committed one, so a packet that was
not committed is discarded. The committed pointer is reset by ``por_n`` only.

Sensor domain
~~~~~~~~~~~~~

``sns_if`` (``clk_sns``):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``sns_data``, ``sns_valid``, ``sns_first``", "in", "64, 1, 1", "pins"
   "``sns_ready``", "out", "1", "pin, flop, cleared by ``arst_n``; its next value also depends on ``sns_valid`` and ``sns_first`` at the pins (see Conventions)"
   "``ibuf_en``, ``ibuf_we``, ``ibuf_addr``, ``ibuf_wdata``", "out", "1, 1, 8, 64", "port A of both input-buffer macros; address = slot x 12 + beat"
   "``pub_gray``", "out", "6", "published event count modulo 64, one step per event, at the edge that writes its beat 11"
   "``read_gray``", "in", "6", "events released by the core, modulo 64"
   "``slot_wait``", "out", "21 x 6", "per slot, 64 ns ticks of the sensor time base from the first cycle in which beat 0 is offered (``sns_valid`` and ``sns_first`` high at the port flops) to the transfer of beat 11, saturating at 63; written at the edge that publishes the slot and unchanged until it is released"
   "``slot_stale``", "out", "21", "per slot, set when the slot was written at the first edge in reset, so that its wait is unknown; written and kept as ``slot_wait``"
   "``acq_active``", "in", "1", "core level, synchronized here"
   "``sns_quiet``", "out", "1", "no event in progress and synchronized ``acq_active`` low; forced high by ``arst_n``"
   "``cnt_gray``", "out", "3 x 8", "Gray counts of ``EV_ACCEPTED``, ``EV_CUT``, ``EV_FRAMING``"

Slots are used in order modulo 21. ``sns_if`` accepts beat 0 only with a free slot,
where free slots are 21 less (published less released) modulo 64. ``sns_ready`` rises
only while the synchronized ``acq_active`` is high and a slot is free. Once beat 0 has
been transferred it stays high until beat 11 is transferred, whatever acquisition does,
so only a sensor reset cuts an event. At the edge that transfers beat 11 it falls unless
acquisition is active and a further slot is free. The sensor time base adds 5 per
``clk_sns`` cycle modulo 32 and ticks when it wraps (64 ns).

Beat 11 is written from the port flops at the edge after its transfer, and the same
edge publishes the event, so that no accepted event waits unpublished behind a stopped
clock. At the first edge in reset that write still takes place for an event whose beat
11 was transferred before the reset, and the slot is then marked stale, because the
clock may have stopped between the two edges. The mark is taken from ``reset_seen``, a
flop that ``arst_n`` sets and every edge clears. A reset asserted within the capture
window of that edge can leave the mark either way, and both are correct, since the
clock cannot have stopped before the edge.

Estimator and history
~~~~~~~~~~~~~~~~~~~~~

``ibuf_reader`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``pub_gray``", "in", "6", "from ``sns_if``"
   "``read_gray``", "out", "6", "released count; an event is released after its beat 11 has been read, or when it is discarded"
   "``ibuf_en``, ``ibuf_addr``, ``ibuf_rdata``", "out, out, in", "1, 8, 64", "port B of both macros"
   "``slot_wait``, ``slot_stale``", "in", "21 x 6, 21", "from ``sns_if``, read only for published slots"
   "``core_time``", "in", "6", "from ``flow_ctrl``"
   "``beat_valid``", "out", "1", "one beat per cycle, 12 consecutive cycles per event"
   "``beat_index``", "out", "4", "0 to 11"
   "``beat_data``", "out", "64", "the beat, from the capture flops"
   "``beat_birth``", "out", "7", "with beat 0: extended core time of the event's arrival at the sensor port, modulo 128"
   "``ev_valid``", "in", "1", "from the event record, to count the estimator's contents"
   "``ibuf_count``", "out", "5", "published events not yet released (``INFLIGHT[4:0]``)"
   "``est_count``", "out", "3", "events between beat 0 and ``ev_valid`` (``INFLIGHT[10:8]``)"
   "``cnt_stale``", "out", "1", "pulse per event discarded after a core reset"

The reader extends ``core_time`` by one bit above it, in the same way as ``history``,
so that the extended time wraps every 128 ticks. For every event that it sees newly
published (all at the same time when several appear in one cycle) it stores the birth
``time - slot_wait`` modulo 128 in a table of 21 entries, and sends it as
``beat_birth``. The wait of a slot marked by ``slot_stale`` is taken as 63, so that
``history`` finds the event stale on insertion. In the first cycle after a core reset
ends it marks every event then published as stale, and releases them one per cycle
without reading them. It then reads each published event as soon as the previous one
is finished.

``est_time`` (core): inputs ``beat_valid``, ``beat_index``, ``beat_data``,
``beat_birth``, ``cfg_skew[16 x 16]``; outputs ``ev_valid``, ``ev_time[15:0]``,
``ev_birth[6:0]``. It applies the time rule of the interface document. ``ev_valid``
rises exactly 32 cycles after the cycle in which beat 0 was on ``beat_valid``.

``est_sums`` (core, parameter ``COUNTS_PER_CYCLE``): inputs ``beat_valid``,
``beat_index``, ``beat_data``; outputs ``div_valid``, ``div_x_num[21:0]``,
``div_y_num[21:0]``, ``div_den[15:0]`` to the dividers, and ``ev_energy[15:0]``.
The numerators are ``32 * sum(count * x)`` and ``32 * sum(count * y)``, the divisor is
the energy. ``div_valid`` rises 23 cycles after beat 0, and ``ev_energy`` is valid in
the ``ev_valid`` cycle. It sums ``COUNTS_PER_CYCLE`` counts per cycle, holding beats as
needed.

``divider`` (core, two instances): ``in_valid``, ``dividend[21:0]``,
``divisor[15:0]``, ``out_valid``, ``quotient[7:0]``. A restoring divider with one
stage per quotient bit and an input register, so ``out_valid`` follows ``in_valid`` by
exactly 9 cycles and one division can start every cycle. A zero divisor gives 0.

``history`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``ev_*``", "in", "", "event record"
   "``ram_en``, ``ram_we``, ``ram_addr``, ``ram_wdata``, ``ram_rdata``", "", "1, 1, 9, 64, 64", "history macro"
   "``owned``", "out", "512", "match-state array, one flop per slot, cleared one cycle after the insertion's write and by ``srst_n``"
   "``tag_valid``, ``tag_slot``", "in", "1, 9", "E4 tag: ``owned[tag_slot]`` is set at this edge"
   "``bop_*``", "out/in", "", "bin operation request to ``bin_index``"
   "``wrec_*``", "out/in", "", "walker records to ``pair_unit``"
   "``prd_req``, ``prd_slot``", "in", "1, 9", "pulse: history read by the pair unit; ``prd_slot`` stable until ``prd_ack``"
   "``prd_ack``, ``prd_word``", "out", "1, 64", "pulse with the read data, which comes straight from the capture flops; ``prd_word`` held after it until the next read"
   "``loc_valid``, ``loc_time``, ``loc_age``", "out", "1, 16, 6", "pulse: own coincidence packet, to ``ring_fwd``"
   "``core_time``", "in", "6", "from ``flow_ctrl``"
   "``time_wide``", "out", "16", "``core_time`` extended by ten bits, to ``pair_unit``"
   "``close_all``", "in", "1", "drain: retire every live entry regardless of age"
   "``close_counted``", "in", "1", "pulse from ``pair_unit``: the outcome of a close is counted in this cycle"
   "``closed``", "out", "1", "no entry whose outcome is not yet counted"
   "``timeout_waiting``", "out", "1", "the time-out walker holds a slot at its age or has yet to load one, and ``close_all`` is low"
   "``live_count``", "out", "10", "entries whose outcome is not yet counted, less a close counted in this cycle (``INFLIGHT[25:16]``)"
   "``dirty_set``", "out", "1", "pulse with every insertion"
   "``cnt_stale``", "out", "1", "pulse per event not inserted for age"
   "``cfg_retention``, ``cfg_hold_timeout``, ``cfg_hops``", "in", "6 each", ""

History word: ``time[63:48]``, ``energy[47:32]``, ``x[31:24]``, ``y[23:16]``,
``birth[15:10]`` (the low six bits), birth bit 6 in bit 9, birth bits 15 to 7 in bits
8 to 0. The seventh birth bit arrives with the event record. ``history`` extends
``core_time`` by one bit above it in the same way as ``ibuf_reader``, and takes the
insertion age as the extended time less ``ev_birth``, modulo 128. The insertion age is
exact while it is below 128, and it is at most about 105 (63 at the port, 36 in the
input buffer and 6 in the estimator). The event is stale when this age is at least
``cfg_retention``. A further nine bits above the extended time make ``time_wide``, and
the stored birth is ``time_wide`` less the insertion age, so every age taken from a
history word (both walkers, CDPs, true pairs) is ``time_wide`` less the birth, exact
for 65,536 ticks (4.19 ms) of waiting, and saturated at 63 where it is sent. An event
that arrives old, or a walker held up by sweeps, therefore still sees the true age.

Slots are used in order. Insertion writes the word, requests the bin insertion and
emits ``loc_valid`` (when ``cfg_hops`` is not zero), all within 4 cycles of
``ev_valid``. The slot's ``owned`` bit is cleared one cycle after the word is
written, which is still before the bin word can be written, so no lookup can tag the
slot first. The history port is given, in this order, to insertion, pair-unit reads, the
retirement walker and the time-out walker. The retirement walker reads the live slots in
order and, when a slot's age reaches ``cfg_retention`` or ``close_all`` is high,
requests its bin clear, whatever the closes wait for. It takes about 4 cycles per event,
also when a drain closes every entry. A pointer of settled clears moves one slot 3
cycles after ``bop_done`` of each clear, and the close records follow it from the tail
in slot order. A close is offered only once the time-out walker has passed its slot,
except while ``close_all`` is high, when a close pushes the time-out walker past its
slot. The time-out walker follows the slots in order. When a slot's age reaches
``cfg_hold_timeout`` it offers a time-out record if the slot is owned, and otherwise
passes it over. Whether a time-out fires is decided in ``pair_unit`` from the ages at
which the records of the event entered, so the walker may be late. When both walkers
offer a record, the time-out goes first. While ``close_all`` is high the time-out walker
offers nothing. Before that, ``timeout_waiting`` is high while the walker holds a slot at
its time-out age or has yet to load the next slot, and ``pair_unit`` is not idle then, so
a drain closes the entries only after every time-out decided before them has been
handled. A time-out record carries the slot's history word, and a close record
carries nothing that ``pair_unit`` uses. ``live_count`` counts an event from its
insertion to ``close_counted``, so a retired event whose close waits for the pair unit
stays in ``INFLIGHT[25:16]``, and counts in ``EV_RESET_LOST`` if a core reset comes first.

``bin_index`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``even_a_*``, ``even_b_*``, ``odd_a_*``, ``odd_b_*``", "", "", "ports A and B of the two bank macros (``en``, ``we``, ``addr``, ``wdata``, ``rdata`` each)"
   "``lk_valid``", "in", "1", "a lookup samples both banks at this edge (E1)"
   "``lk_even_addr``, ``lk_odd_addr``", "in", "9, 9", "bin ``[9:1]`` of the even and the odd bin"
   "``lk_even_word``, ``lk_odd_word``", "out", "16, 16", "valid from E2: the port A capture flops, or in their place the word of a port B write at E1 to the same address, or zero for a lookup during a sweep; the choice is made after the capture flops by flags registered at E1 and again at E2"
   "``bop_valid``, ``bop_ready``", "in, out", "1, 1", "bin operation request and acceptance"
   "``bop_clear``", "in", "1", "0 insert, 1 clear"
   "``bop_bin``, ``bop_slot``, ``bop_fine``", "in", "10, 9, 6", "operation fields"
   "``bop_done``", "out", "1", "high in the cycle whose closing edge does the operation's write, also for a clear that writes nothing"
   "``sweep_start``", "in", "1", "pulse from ``cfg_regs`` (``index_clear``)"
   "``sweeping``", "out", "1", "sweep in progress, 256 cycles"
   "``index_dirty``", "out", "1", "flag, reset by ``por_n`` to 1"
   "``dirty_set``, ``drain_clean``", "in", "1, 1", "set and clear the flag"
   "``cnt_replaced``", "out", "1", "insertion found a valid word"

Bin word: ``valid[15]``, ``slot[14:6]``, ``fine[5:0]``. A bin goes to the even bank
when ``bin[0]`` is 0, at address ``bin[9:1]``. Insertion reads the word on port B and
writes it one cycle later. A clear reads the word, captures it, and one cycle later
writes ``valid = 0`` only when its slot is the retiring slot, so a replaced event's
clear leaves its successor. A sweep writes zero to two addresses of each bank per
cycle, port A taking the lower half and port B the upper half, and takes 256 cycles.
It runs in the first cycle after a core reset ends when ``index_dirty`` is set, and on
``sweep_start``. It clears ``index_dirty`` when it ends. No bin operation is accepted
during a sweep, and a lookup or join that samples the banks then reads both bins as
empty.

Match and pairs
~~~~~~~~~~~~~~~

``match_engine`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``rxu_word0``, ``rxu_word1``, ``rxu_avail``, ``rxu_pop``", "", "", "read interface of ``u_rx_fifo_rxu``"
   "``join_valid``, ``join_ready``", "in, out", "1, 1", "CDP join request from ``ring_fwd``, taken at E0 ahead of ``rxu``"
   "``join_cdp``", "in", "79", "``dst_time``, ``src_node``, ``src_time``, ``src_energy``, ``src_x``, ``src_y``, ``age`` (16, 9, 16, 16, 8, 8, 6 bits, packed in that order from bit 78)"
   "``lk_*``", "", "", "lookup port of ``bin_index``"
   "``owned``", "in", "512", "match-state array"
   "``tag_valid``, ``tag_slot``", "out", "1, 9", "E4 tag"
   "``mrec_*``", "out", "", "match records to ``pair_unit``"
   "``mrec_free``", "in", "3", "free match places of the pair queue, registered, at most 7"
   "``fwd_valid``, ``fwd_w0``, ``fwd_w1``", "out", "1, 32, 32", "pulse at E1: packet to forward, ``hops_left`` already less one"
   "``fwd_look``", "out", "1", "with ``fwd_valid``: the packet is also looked up, so ``ring_fwd`` counts the lookup"
   "``lookup_enable``", "in", "1", "no ``rxu`` packet is taken at E0 while low; joins are taken regardless"
   "``rxu_end``", "out", "1", "``packet_end`` of ``u_rx_fifo_rxu``, from a flop"
   "``idle``", "out", "1", "no packet in E0 to E4"
   "``reset_joins``", "out", "2", "joins in E0 to E2 and a join record at E4, for ``RXD_FLUSH`` at a core reset"
   "``cnt_lookup``", "out", "1", "at E4, for a packet that is looked up and not forwarded"
   "``cnt_match``, ``cnt_multiple``, ``cnt_busy``, ``cnt_returned``, ``cnt_no_event``", "out", "1 each", "counts"
   "``cfg_node``, ``cfg_fov_min``, ``cfg_fov_max``, ``cfg_hops``, ``cfg_window``", "in", "9, 6, 6, 6, 6", ""

The join fields wait in one register (``join_hold``) until E4, so ``join_ready`` is
high when no other join is in E0 to E2. While ``join_valid`` is high no ``rxu`` packet
is taken, so a join holds ``rxu`` for 1 cycle, or 2 right behind another join. A join
that finds its event places a record under the same rule as a first match, and without
a place in the pair queue it counts ``cnt_busy`` and neither tags nor records, so a
join never waits for the pair unit and the ``rxd`` packets behind it never wait for a
join. Joins ignore ``lookup_enable``, because a join assembled before drain step 3
would otherwise wait for ever and hold up the drain.
A join compares for equal times (window 0). Packets on ``rxu`` of other types than
coincidence are popped whole, two words per cycle by their length, without a count.
``rxu_end`` is high in the cycle after the pop of a coincidence packet and after the last
pop of any other packet. The lookup makes no age check, as the interface document states.
The lookup of a packet that is also forwarded is counted by ``ring_fwd`` with the
outcome of the forward, so a core reset that discards the forwarded copy leaves its
lookup uncounted as well.

``pair_unit`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``mrec_valid``", "in", "1", "a match record enters the queue at this edge; never refused"
   "``mrec_kind``", "in", "2", "0 sender, 1 holder, 2 join"
   "``mrec_slot``", "in", "9", "history slot of this node's event"
   "``mrec_claimed``", "in", "1", "join only: the event was unowned and this CDP owned it"
   "``mrec_partner_node``, ``mrec_partner_time``", "in", "9, 16", "sender and holder: the packet's source and time"
   "``mrec_cdp``", "in", "79", "join only: ``join_cdp``"
   "``mrec_free``", "out", "3", "free match places, registered, at most 7"
   "``wrec_valid``, ``wrec_ready``", "in, out", "1, 1", "walker record, taken while a walker place is free"
   "``wrec_kind``", "in", "1", "0 time-out, 1 close"
   "``wrec_drain``", "in", "1", "close during a drain"
   "``wrec_slot``, ``wrec_word``", "in", "9, 64", "slot and its history word; the word of a close record is not used"
   "``owned``", "in", "512", "read for the record being handled"
   "``prd_*``", "", "", "history read"
   "``pend_en``, ``pend_we``, ``pend_addr``, ``pend_wdata``, ``pend_rdata``", "", "1, 1, 9, 64, 64", "pending-pair macro"
   "``pkt_valid``, ``pkt_ready``, ``pkt_word``, ``pkt_last``", "out, in, out, out", "1, 1, 32, 1", "CDP and true-pair words in pair-FIFO format to ``ring_fwd``"
   "``time_wide``", "in", "16", "from ``history``"
   "``timeout_waiting``", "in", "1", "from ``history``; keeps ``idle`` low"
   "``holders``", "out", "10", "holder entries not yet joined or timed out"
   "``idle``", "out", "1", "queue empty, no packet in progress, ``timeout_waiting`` low"
   "``close_counted``", "out", "1", "the outcome of a close record is counted in this cycle"
   "``reset_joins``", "out", "4", "join records in the match places whose outcome is not counted in this cycle, for ``RXD_FLUSH`` at a core reset"
   "``cnt_single``, ``cnt_sender``, ``cnt_joined``, ``cnt_timeout``, ``cnt_drained``, ``cnt_crossed``, ``cnt_duplicate``", "out", "1 each", "outcomes and pair counts"
   "``cfg_node``, ``cfg_hold_timeout``", "in", "9, 6", ""

The queue has 8 places for match records and 2 for walker records, and ``mrec_free``
reads at most 7 of the 8 on its three bits. Match records are handled in the order of
their E4 edges. A walker record goes ahead of every waiting match record except those of
its own slot that entered before it, so no time-out or close waits behind a burst of
matches, and the records of one slot are still handled in the order in which they
entered. A walker record keeps the ``owned`` bit of its slot from its entry, which is
final by then, and the close of an unowned event is counted in the cycle in which it is
dispatched. A close or join record keeps its place up to the cycle in which its outcome
is counted. A join record that hands the last word of its true pair to ``ring_fwd`` is
still held in that cycle, because ``PAIR_FORMED`` counts at the commit. A core reset
clears the queue, and the records whose outcome it discards are counted from their
places, as described for ``cfg_regs``.

Each match record is stamped with ``time_wide[6:0]`` as it enters. A stamp less the
event's birth is the age at which the lookup found the event, exact on 7 bits because
the event was live then. A holder is early when its stamp age is below
``cfg_hold_timeout``, and a record is late when its stamp age is at least
``cfg_hold_timeout``. An early holder that is not joined by a record that is not late
had timed out at that age, whenever its time-out record is handled.

The age of a CDP or true pair is ``time_wide`` less the event's 16-bit birth,
saturating at 63, taken in every cycle until ``ring_fwd`` takes its first word, so it
follows the time base while the packet waits for the port. Pending word:
``role[63:62]`` (0 none, 1 sender, 2 holder, 3 timed out), ``joined[61]``,
``partner_node[60:52]``, ``partner_time[51:36]``, the holder's ``stamp[35:29]``, zero
below. The word of a slot is
written whole by the first record that finds the slot owned, and is read only while
the slot is owned. The handling of each record:

.. csv-table::
   :header: "Record", "Action"
   :widths: 20, 80

   "sender", "write role sender; read the history word; send the CDP"
   "holder", "write role holder, partner and stamp; ``holders`` plus one"
   "join, claimed", "write role none, joined; read the history word; send the true pair"
   "join, not claimed", "read the pending word and the history word and apply the table of Joining a CDP: an already joined event counts ``cnt_duplicate``; with role none the CDP joins; with a role it joins only when its ``src_node`` and ``src_time`` equal the pending word's partner fields (one compare), and for a sender or timed-out event only when its own event is the earlier, an early holder met by a late join counting as timed out; otherwise ``cnt_crossed``. On a join set ``joined``, send the true pair, and if holder ``holders`` less one"
   "time-out", "if owned: read the pending word; if an early holder and not joined, send the CDP, write role timed out, ``holders`` less one"
   "close", "if owned at entry, read the pending word, count the outcome of the interface document's table (``wrec_drain`` selects drain), and for a holder not joined lower ``holders``; if not owned, count single or drained in 1 cycle; pulse ``close_counted`` with the count"

``ring_fwd`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``loc_valid``, ``loc_time``, ``loc_age``", "in", "1, 16, 6", "own coincidence packet, held in a one-packet buffer, which is enough because own events come at least 12 cycles apart and the buffer empties within 2 cycles"
   "``fwd_valid``, ``fwd_w0``, ``fwd_w1``", "in", "1, 32, 32", "forwarded coincidence packet, held in a one-packet buffer"
   "``fwd_look``", "in", "1", "the forwarded packet is also looked up"
   "``rxd_word0``, ``rxd_word1``, ``rxd_avail``, ``rxd_pop``", "", "", "read interface of ``u_rx_fifo_rxd``"
   "``rxd_end``", "out", "1", "``packet_end`` of ``u_rx_fifo_rxd``, from a flop, high in the cycle after the last pop of a packet, which for a copy is the cycle in which its commit is taken"
   "``join_valid``, ``join_ready``, ``join_cdp``", "out, in, out", "1, 1, 79", "CDP addressed here, to ``match_engine``"
   "``pkt_*``", "", "", "pair unit's packets"
   "``coin_wr_valid``, ``coin_wr_word``, ``coin_wr_commit``, ``coin_room``", "", "1, 32, 1, 10", "write interface of ``u_tx_fifo_coin``"
   "``pair_wr_valid``, ``pair_wr_word``, ``pair_wr_commit``, ``pair_room``", "", "1, 32, 1, 9", "write interface of ``u_tx_fifo_pair``"
   "``pair_fill``", "in", "9", "fill of ``u_tx_fifo_pair``, registered there"
   "``tx_time``", "in", "8", "tx time base, for stamps"
   "``rxd_enable``, ``fwd_enable``, ``draining``", "in", "1 each", "from ``drain_ctrl``"
   "``idle``", "out", "1", "no buffered packet and no packet being written or assembled"
   "``cnt_co_fwd``, ``cnt_co_fwd_drop``, ``cnt_co_local``, ``cnt_co_local_drop``, ``cnt_pr_fwd``", "out", "1 each", ""
   "``cnt_pr_fwd_drop``", "out", "2", "an ``rxd`` drop and a drop of the pair unit's packet can end in one cycle"
   "``cnt_cdp_sent``, ``cnt_pair``", "out", "1 each", "the pair unit's CDP or true pair committed"
   "``cnt_lookup``", "out", "2", "lookups of forwarded packets, counted with the commit or drop of the copy, two of which can end in one cycle"
   "``reset_coins``, ``reset_join``", "out", "2, 2", "forwarded coincidence packets taken from ``rxu`` and not committed, and a join waiting for ``match_engine`` and the pair unit's true pair in the write port, for ``RXU_FLUSH`` and ``RXD_FLUSH`` at a core reset"
   "``cfg_node``, ``cfg_hops``", "in", "9, 6", ""

Each FIFO write port writes one word per cycle and a packet on consecutive cycles,
committing with its last word. A packet is started only when ``room`` covers all its
words. On the coincidence FIFO the own packet goes before the forwarded one. On the
pair FIFO, packets from ``rxd`` go first at a packet boundary, and the pair unit's
packets take the port when none is waiting. ``rxd`` packets are dispatched from the
head. The type byte is decoded only while at least two words are published, so that
unwritten storage is never decoded, and a packet is dispatched only when all its words
are published. A CDP with ``dst_node`` equal to ``cfg_node`` is assembled (two pops of
two words) and offered as a join. Other CDPs and true pairs are copied one word per cycle,
or dropped whole when the pair FIFO lacks room. A copy writes the unused bits (CDP W3,
true pair W4 and W5) and the received CRC as zero, since the lane writes its own CRC.
Packets of any other type are popped and dropped without a count. While ``fwd_enable`` is low, a forwarded coincidence
packet is dropped and counted in ``cnt_co_fwd_drop``. ``cnt_co_local`` and ``cnt_co_fwd``
pulse in the cycle after the commit of the packet is taken, and a flop records which of
the two the packet in the write port is. A second flop records whether a forwarded packet
is also looked up, and ``cnt_lookup`` pulses with its ``cnt_co_fwd`` or ``cnt_co_fwd_drop``.
``cnt_cdp_sent`` and ``cnt_pair`` likewise pulse in the cycle after the commit of the pair
unit's packet is taken, with its kind kept in a flop from its first word. A commit on the
pair FIFO port that is not a copy's is the pair unit's. The pair unit's packets start only
while ``pair_fill`` is below 205 words, except during a drain, so that its words never
use the headroom that the flow-control budget keeps for the link. Such a packet dropped
for lack of room during a drain counts in ``cnt_pr_fwd_drop`` when its last word is
taken, and never in ``cnt_cdp_sent`` or ``cnt_pair``.

An ``rxd`` packet leaves the receive FIFO at the edge that ends the ``rxd_end`` cycle. A
core reset before that edge returns the packet to the FIFO, and the flush after the
reset drops it whole and counts it in ``RXD_FLUSH``. ``cnt_pr_fwd`` pulses when the
commit of a copy is taken, so a copy cut by a core reset is counted only by the flush. In
the same way ``cnt_pr_fwd_drop`` pulses for an ``rxd`` drop at the edge at which the
dropped packet leaves the FIFO, so a drop cut by a core reset is counted only by the
flush. A join leaves the FIFO at the end of its ``rxd_end`` cycle, and ``join_valid`` is
already high in that cycle, so ``reset_join`` leaves out a join whose ``rxd_end`` is high.

Flow, drain and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow_ctrl`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``core_time``, ``core_tick``", "out", "6, 1", "core time base, reset by ``por_n``"
   "``core_alive``", "out", "1", "release 1.1: toggles every second cycle, a square wave of 4 cycles, to ``ring_tx``; reset by ``por_n``"
   "``tx_time_gray``", "in", "8", "from ``ring_tx``"
   "``tx_time``", "out", "8", "synchronized binary copy"
   "``ring_view_req``, ``ring_view_stop``, ``ring_view_node``", "in", "1, 1, 9", "relayed stop mailbox of ``ring_tx``: the relayed stop that the lanes hold and its node"
   "``ring_view_ack``", "out", "1", "relayed stop mailbox acknowledge toggle"
   "``coin_fill``, ``pair_fill``, ``holders``", "in", "10, 9, 10", "local fills"
   "``cfg_acq_enable``, ``drain_req``, ``sweeping``", "in", "1 each", ""
   "``acq_active``", "out", "1", "to ``sns_if``; cleared by ``arst_n``"
   "``stop_req``, ``stop_flag``, ``stop_node``, ``stop_hops``", "out", "1, 1, 9, 6", "stop mailbox to ``ring_tx``; release 1.1: ``stop_flag`` is the local stop, ``stop_node`` is ``cfg_node``, and ``stop_hops`` is removed"
   "``lane_req``, ``lane_collection``, ``lane_match_limit``, ``lane_retention``, ``lane_link_allow``", "out", "1, 1, 6, 6, 4", "lane configuration mailbox to ``ring_tx``: ``cfg_collection`` and the acting ``cfg_match_limit``, ``cfg_retention`` and ``cfg_link_allow``; reset by ``por_n`` to the registers' reset values"
   "``lane_ack``", "in", "1", "from ``ring_tx``"
   "``stop_ack``", "in", "1", "from ``ring_tx``"
   "``local_stop``, ``ring_stop``, ``ring_stop_node``", "out", "1, 1, 9", "for ``STATUS``; ``ring_stop`` and ``ring_stop_node`` are taken together from the relayed stop mailbox and reset by ``por_n`` only"
   "``coin_high``, ``coin_low``, ``pair_high``, ``pair_low``", "out", "1 each", "registered levels without hysteresis: ``coin_fill >= 410``, ``coin_fill <= 51``, ``pair_fill >= 205``, ``pair_fill <= 25``, to ``ring_tx``; cleared by ``arst_n`` to 0 for the high levels and 1 for the low levels"
   "``cnt_stop_ticks``", "out", "1", "pulse per core tick with a local or relayed stop in force, whether or not acquisition is enabled"
   "``cfg_node``", "in", "9", "for the stop mailbox"
   "``cfg_collection``, ``cfg_match_limit``, ``cfg_retention``, ``cfg_link_allow``", "in", "1, 6, 6, 4", "for the lane configuration mailbox"

The threshold levels feed only the synchronizers in ``ring_tx``, so ``arst_n`` clears
them at once. During a core reset the lanes therefore see both FIFOs below 10 % and
report no hold. While ``clk_core`` is stopped and ``rst_core_n`` is still high, the
levels keep their last values, and ``ring_tx`` releases the hold by its own count (see
``ring_tx``).

``drain_ctrl`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``pm_stop_req``", "in", "1", "pin, into a ``sync_bit`` cleared by ``por_n``"
   "``pm_stop_ack``", "out", "1", "pin, flop, cleared by ``arst_n``"
   "``sns_quiet``", "in", "1", "from ``sns_if``, synchronized here"
   "``ibuf_count``, ``est_count``", "in", "5, 3", ""
   "``me_idle``, ``pu_idle``, ``fwd_idle``, ``closed``, ``sweeping``", "in", "1 each", ""
   "``rxu_flushing``, ``rxd_flushing``", "in", "1, 1", "from both ``rx_fifo_read``"
   "``drain_req``", "out", "1", "acquisition off; high out of a core reset for 8 cycles, and from drain step 1 until resume"
   "``lookup_enable``, ``rxd_enable``", "out", "1, 1", "low for 8 cycles after a core reset, during a flush, and from drain step 3 until resume or restart, but not during a sweep, in which every lookup reads an empty index"
   "``fwd_enable``", "out", "1", "low for 8 cycles after a core reset, and from drain step 4 until resume or restart"
   "``close_all``", "out", "1", "drain steps 4 and 5"
   "``drain_clean``", "out", "1", "pulse at drain step 5"
   "``flush``", "out", "1", "to both ``rx_fifo_read``: high out of a core reset, so it acts in the first cycle after the reset ends, and a pulse at a resume after reading had stopped"
   "``draining``, ``drained``", "out", "1, 1", "for ``STATUS``"

The steps are those of the interface document. Every wait needs its condition on
consecutive cycles, so that a record or packet passing between two units is never
taken for idle:

* step 2 waits for synchronized ``sns_quiet``, and then for ``ibuf_count`` and
  ``est_count`` zero on 8 consecutive cycles;
* step 3 stops reading and waits for ``me_idle``, ``pu_idle`` and ``fwd_idle`` on 4
  consecutive cycles;
* step 4 lowers ``fwd_enable``, raises ``close_all`` and waits for the three idles,
  ``closed`` and no sweep on 4 consecutive cycles;
* step 5 pulses ``drain_clean``, and ``pm_stop_ack`` rises at the next edge.

When the synchronized ``pm_stop_req`` falls at any step, the block returns to normal
operation, flushing both receive FIFOs first if step 3 had stopped reading them. After
a core reset the drain starts when the 8 cycles have passed, if ``pm_stop_req`` is
then high.

``cfg_regs`` (core):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``", "in", "1, 1, 16, 32", "pins; ``cfg_req`` into a ``sync_bit`` cleared by ``arst_n``; ``cfg_we``, ``cfg_addr`` and ``cfg_wdata[15:0]`` into port flops reset by ``por_n`` (no register uses write bits 31:16, which the crossing check of sign-off lists as unread inputs)"
   "``cfg_ack``, ``cfg_rdata``", "out", "1, 32", "pins, flops; ``cfg_ack`` cleared by ``arst_n``"
   "``scan_en``", "in", "1", "clock gate test enable"
   "``cfg_*``", "out", "", "configuration, listed below"
   "``sweep_start``", "out", "1", "``index_clear`` accepted"
   "``cnt_*``", "in", "", "count pulses of the core units, among them ``cnt_stale_ibuf`` and ``cnt_stale_history`` (both add to ``EV_STALE``), ``cnt_rxu_flush`` and ``cnt_rxd_flush``"
   "``est_count``, ``live_count``, ``reset_*``", "in", "", "work that a core reset discards, counted at the first edge at which ``srst_n`` is low"
   "``sns_cnt_gray``, ``tx_cnt_gray``, ``rxu_cnt_gray``, ``rxd_cnt_gray``", "in", "3 x 8, 101, 4 x 13, 4 x 13", "remote counts, synchronized and accumulated here"
   "state inputs", "in", "", "the fields of ``STATUS``, ``INFLIGHT``, ``FILLS`` and ``HOLDERS``; ``txd_held`` and ``txu_held`` from ``ring_tx`` are synchronized here"
   "``rxu_config_req``, ``rxd_config_req``", "out", "1, 1", "toggle per load of a receiver's configuration, reset by ``por_n``"
   "``rxu_config_ack``, ``rxd_config_ack``", "in", "1, 1", "``config_ack`` of each ``ring_rx``, synchronized here (``u_rxu_ack_sync``, ``u_rxd_ack_sync``)"
   "``rxu_node``, ``rxu_hold_lapse``, ``rxd_hold_lapse``", "out", "9, 8, 8", "``NODE`` and ``HOLD_LAPSE`` held for the receivers, reset by ``por_n`` to 0 and 205"

Configuration outputs: ``cfg_acq_enable``, ``cfg_collection``, ``cfg_node[8:0]``,
``cfg_fov_min[5:0]``, ``cfg_fov_max[5:0]``, ``cfg_hops[5:0]``, ``cfg_window[5:0]``,
``cfg_match_limit[5:0]``, ``cfg_retention[5:0]``, ``cfg_hold_timeout[5:0]``,
``cfg_link_allow[3:0]``, ``cfg_skew[15:0][15:0]``. ``HOLD_LAPSE`` is used only by the
receivers and leaves ``cfg_regs`` only as held values.
Window, match limit and retention are stored and read back as written, and leave
``cfg_regs`` limited to 32, 54 and 54.

A write of ``NODE`` or ``HOLD_LAPSE`` sets a pending flag for each receiver. When the
flag is set and the receiver's synchronized acknowledge equals its request, the next
edge copies both registers into that receiver's held values, behind a clock gate of its
own, toggles the request and clears the flag. The held values therefore change only
while no load is in flight, and a write made while one is in flight is sent when the
acknowledge returns. The receiver takes the values at its third edge after the toggle,
and its acknowledge reaches the core's synchronizer output two core edges later, so a
receiver uses a written value at most 1 core and 3 receiver cycles after the access
edge when none is in flight, and at most 3 core and 6 receiver cycles after it
otherwise. Each receiver has its own flag, request and held values, so a receiver whose
clock is stopped delays only its own values.

The low W bits of a remote counter always equal the synchronized W-bit count. Every
cycle the new count is taken as the low bits, with a carry into bit W when its top bit
(the same in Gray code and in binary) falls. This adds the difference modulo 2^W as
long as the count moves by less than 2^(W-1) between two core edges, and it keeps the
carry off the Gray decoding, which would otherwise lie in series with the 32-bit
increment. While ``clk_core`` runs, a count steps at most once per cycle of its slower
clock and is sampled every core cycle, so nothing is lost. While ``clk_core`` is
stopped the other domains go on counting, and a count that moves by 2^(W-1) or more in
the stop can lose a multiple of 2^W. Each width W is therefore chosen for the longest
core stop that keeps every count, 4,095 cycles of a link clock (52.4 us) less the few
cycles of the synchronizers, 52.3 us in all. A core stop always follows a drain, so the
widths follow from what each domain can count in a drained stop:

.. csv-table::
   :header: "Counts", "W", "Fastest stepping in a drained core stop", "Steps in 52.3 us"
   :widths: 34, 6, 44, 16

   "``EV_ACCEPTED``, ``EV_CUT``, ``EV_FRAMING``", "8", "none, because acquisition is inactive and no event is in progress", "0"
   "``RX*_CRC_ERR``, ``RX*_FRAME_ERR``, ``RX*_OVERFLOW``, ``RX*_RESET_DROP``", "13", "once per cycle, on a faulty link, a full receive FIFO or a receiver held in reset", "4,086"
   "``TXD_EXPIRED``, ``TXD_RESET_DROP``", "10", "together at most once per packet of the coincidence FIFO (256 of 2 words), which the stopped core does not refill", "256"
   "``TXU_EXPIRED``, ``TXU_RESET_DROP``", "8", "together at most once per CDP in the pair FIFO (64 of 4 words)", "64"
   "``TXD_STATUS``, ``TXU_STATUS``", "12", "once per 2 cycles, the length of a status packet, when ``rst_tx_n`` pulses", "2,043"
   "``TXD_HOLD_TICKS``, ``TXU_HOLD_TICKS``", "11", "once per 64 ns tick", "817"
   "``TXU_RESENT``", "11", "once per 6 cycles, the length of a true pair", "681"
   "``TXD_RESENT``", "8", "never", "0"

The widths add 183 flops to those of 8-bit counts: 5 bits in each of the eight receive
counts and 21 bits in the transmit counts, each in its own domain and in the two
synchronizer stages of ``cfg_regs``. Each further doubling of the stop costs 39 flops
(one bit more in the receive, status, hold and resend counts). The transmit counts are
packed from bit 0 of ``cnt_gray`` in the order of the list under ``ring_tx``, each in
its own width.

A core reset discards work that no counter has yet counted. The units clear it at the
first edge at which ``srst_n`` is low, and ``cfg_regs`` counts it at that same edge, from
the state that is being cleared (a flop of ``cfg_regs`` set by ``por_n`` and loaded with
``srst_n`` low marks the later cycles of the reset, which add nothing). The count pulses
of the units are still added at that edge, so each item below is one whose outcome is
not counted in that cycle. Every item is counted exactly once:

.. csv-table::
   :header: "Discarded at the reset", "From", "Counter"
   :widths: 52, 24, 24

   "events in the estimator, and events in the history whose outcome is not counted (live, or retired with the close waiting or in the walker places)", "``est_count``, ``live_count``", "``EV_RESET_LOST``"
   "forwarded coincidence packets between E1 and the commit to the coincidence TX FIFO (E1, the forward buffer, the two words in the write port)", "``reset_coins``", "``RXU_FLUSH``"
   "CDPs addressed here from the end of their ``rxd_end`` cycle to the count of their outcome (waiting join, E0 to E2, record at E4, match places of the pair unit, true pair in the pair FIFO's write port)", "``reset_join``, ``reset_joins``", "``RXD_FLUSH``"

A packet that has not left its receive FIFO when the reset is seen is returned to it and
counted by the flush after the reset. A join's outcome is ``CDP_NO_EVENT`` or
``MATCH_BUSY`` at E4, ``CDP_DUPLICATE`` or ``CDP_CROSSED`` in the pair unit, or
``PAIR_FORMED`` when ``ring_fwd`` commits the true pair. A true pair dropped in a drain
counts in ``PR_FWD_DROP`` instead. At most 3 coincidence packets and 12 CDPs can be
discarded at once. ``live_count`` includes the closes that wait in the walker places, so the
events lost with them are counted from it.

Own coincidence packets and the pair unit's CDPs count only at their commit, so one
that a core reset discards before its commit counts as no packet, and its event is
counted instead. An own coincidence packet is issued by the history at the insertion of its
event, and a sender's or time-out CDP is sent long before its event closes, so the
event is live in the history at the reset and counts in ``EV_RESET_LOST``. The lookup of
a forwarded packet counts with its copy, so a reset that discards the copy leaves the
lookup uncounted. The lookup of a packet that is not forwarded counts at E4, also when
the reset falls in that cycle.

Ring domains
~~~~~~~~~~~~

``ring_rx`` (``clk_rxu`` or ``clk_rxd``, parameters ``STOP_INFO``, 1 for ``rxu``, and
``AW``, 5 for 32 words):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``rx_data``, ``rx_k``", "in", "32, 4", "pins"
   "``fifo_words``", "out", "32 x 32", "storage flops, aligned link words of whole packets, K character in the top byte of the first word, CRC kept"
   "``commit_gray``", "out", "5", "count of committed packets, Gray, stepped at the edge of each commit, reset by ``por_n``"
   "``rd_gray``", "in", "5", "start of the packet being read in the core, in pairs of words, from ``rx_fifo_read``"
   "``hold``", "out", "1", "``hold`` of the last good status, cleared when it lapses; cleared at once by ``arst_n``"
      "``relay_req``", "out", "1", "release 1.1: relay mailbox to ``ring_tx``, toggles once for every good status that sets, refreshes or clears a stop and arrives outside a reset of ``clk_tx``; only with ``STOP_INFO``"
   "``relay_stop``, ``relay_stop_node``, ``relay_stop_hops``", "out", "1, 9, 6", "release 1.1: set one cycle before ``relay_req`` toggles, held until ``relay_ack`` equals ``relay_req``"
   "``relay_ack``", "in", "1", "release 1.1: from ``ring_tx``"
   "``cnt_gray``", "out", "4 x 13", "``CRC_ERR``, ``FRAME_ERR``, ``OVERFLOW``, ``RESET_DROP``"
   "``tx_reset_n``", "in", "1", "release 1.1: the ``rst_tx_n`` pin, synchronized here; tied high on ``rxd``"
   "``config_req``", "in", "1", "toggle from ``cfg_regs``: load the held configuration, synchronized here"
   "``config_ack``", "out", "1", "the synchronized ``config_req``, one cycle later, reset by ``por_n``"
   "``cfg_hold_lapse``", "in", "8", "held value of ``HOLD_LAPSE``, copied into ``hold_lapse`` at a change of the synchronized ``config_req``"
   "``cfg_node``", "in", "9", "held value of ``NODE``, copied into ``own_node`` in the same way; tied to zero on ``rxd``"

A data packet is taken at its start word only when the FIFO has room for its whole
length, counted against the synchronized read pointer in words (twice the pairs). Its
words are written at a tentative pointer, and the packet is committed when its CRC is
good, at the edge that takes its last aligned word. That edge steps ``commit_gray``, so
the packet is published at the edge of its commit and no committed packet waits for its
publication behind a stopped clock. The committed pointer is kept in pairs of words,
since every packet is an even number of words. Each count steps at most once per cycle,
and a cycle that adds more (a reset cycle, a start of an unknown type inside a packet,
or a re-alignment after errors) carries the rest into the following cycles, up to 7
counts of each kind.

The receiver resets its packet state one edge ahead of ``srst_n``, with ``rx_srst_n``.
``reset_mark_n`` is cleared by ``arst_n`` and set at every edge, so it falls with the
pin, and ``reset_seen_n`` samples it once, so ``rx_srst_n`` falls at the second edge
after the pin falls. ``reset_seen_n`` is loaded high at the edge at which ``srst_n``
rises and at the next, before ``reset_mark_n`` has risen, so the release stays at the
edge of ``srst_n``. ``reset_seen_n`` may go metastable when the pin falls next to an
edge, and it has the following cycle to settle, as a synchronizer's first stage has.
Every control flop of the receiver, the hold's synchronous clear and the count gating
use ``rx_srst_n``.

The first edge after the pin falls may come after a clock stop of any length, so no
packet is published there. The last aligned word of a packet is taken one edge after its
last bytes are sampled, or two when the packet-start K came in the top byte lane, so a
packet whose last word was sampled before the reset can complete at that edge.
``reset_mark_n`` refuses the step of ``commit_gray`` there. The step flips one bit, and
every other bit of the count keeps its value whatever ``reset_mark_n`` does, so a pin
that falls next to the edge can leave only that bit metastable, which then has a cycle to
settle. The committed pointer follows the count and not the other way round. At the
commit the packet's end (``commit_end``) and the parity of the count (``commit_parity``)
are kept, and at the next edge ``commit_pending`` compares the parity with that of the
settled count. A changed parity makes the end the committed pointer (``commit_pairs``,
and at once through ``committed_pairs`` for a start in that cycle), and an unchanged one
counts the packet in ``RESET_DROP``. A status taken at the first edge after the pin falls
changes nothing, because ``arst_n`` holds the hold and the mailbox flags clear, and it
is counted at the next edge from ``status_last``. The packets and statuses that complete
later find ``rx_srst_n`` low.

At a re-alignment the word formed in the old lane is not taken as a packet start, but it
is judged for errors as in any other cycle and can still end a packet. A new start in a
higher lane lies inside that word, and its K flag and the bytes after it are masked
(``cut_mask``). A new start in a lower lane leaves the bytes of the pin register
between the old lane and the new start (``skip_mask``), which would have opened the old
lane's next word. They are judged as the top of that word: a start K there counts as a
start inside a packet when the old word left one open, and as a bad start when its type
is unknown or another of those bytes carries a K flag, and any other K flag among them
counts when a packet is open. A re-alignment therefore counts up to 4 frame errors in
one cycle.

``NODE`` and ``HOLD_LAPSE`` reach the receiver as values held in ``cfg_regs``. The
receiver synchronizes ``config_req`` with ``u_config_sync`` and, at each change of the
synchronized request, loads ``hold_lapse`` and, with ``STOP_INFO``, ``own_node`` behind
the clock gate ``u_config_gate``, and returns the request as ``config_ack``. The
copies are reset by ``por_n`` to the registers' reset values (205 and 0), and a domain
reset leaves them and the handshake alone.

The hold is cleared asynchronously by ``arst_n``. A neighbour that is removed therefore
holds nothing, because its lane loses lock, the recovered clock stops and the chip
holds ``rst_rx*_n`` low, and the hold falls at once although no clock runs. A neighbour
whose link stays locked but that sends no status, for example one whose ``clk_tx`` runs
while its ``rst_tx_n`` is held low, is covered by the lapse. The receiver divides its
clock by 5 into 64 ns ticks and counts the ticks since the last good status, holding the
count once it reaches ``hold_lapse``. While the count equals or exceeds ``hold_lapse``,
the hold is cleared. Every good status restarts the count, so the hold falls between
``hold_lapse - 1`` and ``hold_lapse`` ticks after the last one. The tick divider and the
count take 11 flops per receiver and are cleared by ``rx_srst_n``.

``ring_tx`` (``clk_tx``):

.. csv-table::
   :header: "Signal", "Dir", "Width", "Meaning and timing"
   :widths: 20, 6, 8, 66

   "``txd_data``, ``txd_k``, ``txu_data``, ``txu_k``", "out", "32, 4 each", "pins, flops, set to idle by ``arst_n``"
   "``coin_en``, ``coin_addr``, ``coin_rdata``", "", "1, 9, 32", "port B of ``u_coin_fifo``"
   "``pair_en``, ``pair_addr``, ``pair_rdata``", "", "1, 8, 32", "port B of ``u_pair_fifo``"
   "``coin_wr_gray``, ``coin_rd_gray``", "in, out", "10, 10", "pointers of the coincidence FIFO"
   "``pair_wr_gray``, ``pair_rd_gray``", "in, out", "9, 9", "pointers of the pair FIFO"
   "``hold_rxu``, ``hold_rxd``", "in", "1, 1", "from ``ring_rx``, synchronized here; ``txu`` obeys ``hold_rxu`` unless the lanes' copy of ``CTRL.collection`` is set, ``txd`` obeys ``hold_rxd``"
   "``stop_req``, ``stop_flag``, ``stop_node``, ``stop_hops``", "in", "1, 1, 9, 6", "stop mailbox; release 1.1: local stop and node number, ``stop_hops`` removed"
   "``lane_req``, ``lane_collection``, ``lane_match_limit``, ``lane_retention``, ``lane_link_allow``", "in", "1, 1, 6, 6, 4", "lane configuration mailbox of ``flow_ctrl``, taken into ``collection``, ``match_limit``, ``retention`` and ``link_allow``, which are reset by ``por_n`` to the registers' reset values and are the only copy that the lanes use"
   "``lane_ack``", "out", "1", "lane configuration mailbox acknowledge toggle"
   "``stop_ack``", "out", "1", ""
   "``core_alive``, ``core_arst_n``", "in", "1, 1", "release 1.1: square wave of ``flow_ctrl`` and ``arst_n`` of ``clk_core``, synchronized here by one 2-bit ``sync_bit``"
   "``relay_req``, ``relay_stop``, ``relay_stop_node``, ``relay_stop_hops``", "in", "1, 1, 9, 6", "release 1.1: relay mailbox of ``u_ring_rxu``"
   "``relay_ack``", "out", "1", "release 1.1: relay mailbox acknowledge toggle"
   "``ring_view_req``, ``ring_view_stop``, ``ring_view_node``", "out", "1, 1, 9", "relayed stop mailbox to ``flow_ctrl``: ``ring_stop`` and, while it is set, ``ring_stop_node`` (0 otherwise); reset by ``por_n`` only"
   "``ring_view_ack``", "in", "1", "from ``flow_ctrl``"
   "``coin_high``, ``coin_low``, ``pair_high``, ``pair_low``", "in", "1 each", "from ``flow_ctrl``, synchronized here by one 4-bit ``sync_bit`` and combined with the lane's own counts; ``pair_high`` gives the ``hold`` bit of the ``txd`` status and ``coin_high`` that of the ``txu`` status"
   "``tx_time_gray``", "out", "8", "tx time base"
   "``txd_held``, ``txu_held``", "out", "1, 1", "the hold each lane obeys, for ``STATUS``: ``txd_held`` is the synchronized ``hold_rxd``, ``txu_held`` a flop one cycle behind the ``txu`` hold"
   "``cnt_gray``", "out", "101", "``TXD_EXPIRED``, ``TXU_EXPIRED``, ``TXD_RESET_DROP``, ``TXU_RESET_DROP``, ``TXD_STATUS``, ``TXU_STATUS``, ``TXD_HOLD_TICKS``, ``TXU_HOLD_TICKS``, ``TXD_RESENT``, ``TXU_RESENT``, of 10, 8, 10, 8, 12, 12, 11, 11, 8 and 11 bits, packed in that order from bit 0"

Each lane chooses its next packet during the last word of the current one, so a due
status packet follows without a gap. Each lane keeps a working read pointer and a
committed one. It starts a packet only when all its words are published and reads it
one word per cycle. The committed pointer moves past a packet at the third edge after
its last word was driven on the pins, or after it was dropped, and only while the lane
is out of reset. The three edges cover the reset synchronizer, so a packet whose last
word was forced to idle by ``arst_n`` is never committed. Expired and reset-drop
counts are made at that commit. A ``clk_tx`` reset returns the working pointer to the
committed one. At the first edge after the reset ends each lane records the
synchronized write pointer as its mark. Every packet below the mark, including one
that straddles it, is handled by the reset rules of the interface document, so
``TXD_RESENT`` stays 0 and ``TXU_RESENT`` counts true pairs sent again whose first
word had gone out before the reset. ``TX*_STATUS`` counts a status packet at the third
edge after its start, and only while ``srst_n`` is high, as the pair lane takes a true
pair as gone out (release 1.1; release 1.0 counts at the start, so a status that a reset
cuts before its first word has been on the pins for a whole cycle is counted although
no neighbour sees it). ``TX*_HOLD_TICKS`` counts the ticks of the tx time base with
that lane's hold in force.

To recognize a true pair sent again, the pair lane keeps the end of what has gone out
once. It moves that end past a sent packet at the third edge after the packet's start,
and only while ``srst_n`` is high, because a reset asserted before the first word has
been on the pins for a whole cycle reaches ``srst_n`` only then. A packet that the lane
began in the cycles before its reset took effect is therefore not counted unless its
first word went out.

The core's threshold levels keep their values while ``clk_core`` is stopped, so
``ring_tx`` also registers whether its own count of each FIFO (the ``fill`` field below)
is at or below 10 %, that is 51 words of the coincidence FIFO and 25 of the pair FIFO.
Such a FIFO is taken as low and not high, whatever the synchronized core levels say, so
a hold in force at a core stop is released once the FIFO drains, however long the stop.
The lane's count never exceeds the core's by more than the words on the two pointer
crossings, so while the core runs a core level above 80 % never meets a lane count at
or below 10 %, and only a low level may change a few cycles earlier. The two flags take
2 flops. A change of any of the four threshold levels so combined starts a status on
each lane at its next packet boundary, without waiting a cycle for the due flag, to
keep within the flow-control budget. A change of the stop fields makes a status due on
both lanes.
The stop fields sent change only while neither lane is sending a status packet, so both
words of a status packet carry one set.
The ``fill`` fields are the lane's own counts, taken from the synchronized write
pointers and its committed read pointers, so they may trail the core's fills by a few
words.

The lanes use ``CTRL.collection``, ``MATCH_LIMIT``, ``RETENTION`` and ``LINK_ALLOW`` in
every cycle, at the head of a held lane too, so they take them from registers of their
own (``collection``, ``match_limit``, ``retention``, ``link_allow``). ``flow_ctrl``
copies the four registers into the lane configuration mailbox when one of them changes
and no item is pending, and toggles ``lane_req`` one cycle later. ``ring_tx`` takes the
four at one edge, so every packet is checked and built with one set. A write reaches
the lanes 2 core and 4 ``clk_tx`` cycles after its access edge, or up to 3 core and 4
``clk_tx`` cycles later while an earlier item is pending. The hold that ``txu`` obeys
(``txu_hold``) is masked by ``collection`` and registered once more as ``txu_held``,
so that ``cfg_regs`` synchronizes a single flop for ``STATUS.txu_hold``. The mailbox
adds 21 flops in ``flow_ctrl`` (the copy, the request, its load flag and the
acknowledge synchronizer) and 21 in ``ring_tx`` (the lanes' registers, the request
synchronizer, the acknowledge and ``txu_held``).

Stop fields in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the transmit lanes apply the ring stop rule of the interface document
themselves, in ``clk_tx``, so a node whose core is stopped or in reset stays transparent
to it. Release 1.0 takes the stop fields from the core through the stop mailbox, so they
keep their last values while ``clk_core`` is stopped. A local stop in force at the stop
is then sent for the whole core stop, a relayed stop is sent past its lapse, a stop that
arrives on ``rxu`` during the core stop is not relayed, and a core reset clears the
local stop at any fill.

Relayed stop. ``u_ring_rxu`` passes the stop fields of a good status to ``ring_tx``
through the relay mailbox, with a waiting flag, a loading flag, a request, an
acknowledge synchronizer and field registers. It takes its fields from one waiting
register, which the newest status replaces. A status received while the mailbox is not
yet acknowledged waits there. The waiting and loading flags are cleared at once by the
receiver's ``arst_n`` and no item is transferred while ``rx_srst_n`` is low, so a status
received before a loss of lock is never delivered after the relock. These flags feed
surviving flops, against the rule for ``arst_n``. A transfer that the reset cuts can
leave the field registers partly loaded, but no request toggles after it, and the next
transfer loads every field one cycle before its toggle.

Only a status that sets, refreshes or clears a stop enters the waiting register, that is
one with ``stop = 0``, or with ``stop = 1``, ``stop_hops`` above zero and ``stop_node``
other than ``cfg_node``. A status that the rule ignores would otherwise replace a waiting
one. If the upstream neighbour sends its own stop, then a clear, then a status that the
rule ignores, all before the first is acknowledged, the clear would be lost and the stop
kept until its lapse. ``u_ring_rxu`` compares the stop node with its copy of ``NODE``,
which it takes through the configuration handshake of ``cfg_regs``. The hold flag and
the lapse count of the receiver still follow every good status.

``ring_tx`` keeps the relayed stop (``ring_stop``, ``ring_stop_node``,
``ring_stop_hops``) and a lapse count of its own 64 ns ticks (``ring_stop_lapse``), all
reset by ``por_n`` only. A relay item with ``stop = 1`` sets or refreshes the stop and
restarts the count, and an item with ``stop = 0`` clears it. The stop lapses at the
205th tick without a refresh.

Reset of ``clk_tx``. The lanes do not see the refreshes that arrive during a reset of
``clk_tx``. While ``srst_n`` is low they therefore keep a relayed stop in force, set its
hops to 1 and let the lapse count run on. Such a stop is sent with ``stop_hops = 0``,
which no receiver takes as a set, a refresh or a clear, so the nodes downstream keep the
stop and retire it by their own lapse. It ends with the first relay item taken after
the reset, or with the lapse, at most 205 ticks after the last refresh.

No status received while ``clk_tx`` is stopped or in reset is applied. ``u_ring_rxu``
synchronizes the ``rst_tx_n`` pin (``u_tx_reset_sync``). While the synchronized pin is
low, the relay mailbox transfers nothing, and a status that arrives in the waiting
register is cleared at the next edge. Clearing it one edge late keeps a status that
arrives just after the release, which the synchronizer shows up to two edges late. A
status whose last word is sampled into the pin register after ``rst_tx_n`` has risen is
therefore relayed, and one sampled before is not. The exception is a status aligned to
the top byte of the pin word, whose last word reaches the waiting register one edge
later. It is relayed if it was sampled in the last ``clk_rxu`` cycle before the release.

A relay item that was transferred before the receiver saw the reset is still pending,
and it may have waited through a clock stop of any length. ``ring_tx`` acknowledges it
without applying it. A flop (``relay_open``) blocks every item up to the first edge
after the reset ends, and ``arst_n`` clears it at once, also when ``rst_tx_n`` falls
after the clock has stopped. The pending item toggles at most 4 ``clk_rxu`` cycles after
the fall of ``rst_tx_n``, counting the synchronizer, the transfer and the toggle, and the
lane acknowledges it 3 ``clk_tx`` cycles after the toggle. It is therefore refused when
the reset lasts at least 4 ``clk_rxu`` and 1 ``clk_tx`` cycles with the clock running,
and after any clock stop, because the chip holds ``rst_tx_n`` low for at least 4 cycles
after the clock returns. After a shorter reset, a status received in the 4 ``clk_rxu``
cycles before it can be applied after it. Every status received after the release
reaches ``ring_tx`` after ``relay_open`` is set, because the receiver takes at least 3
``clk_rxu`` cycles to toggle the request. This holds while ``clk_tx`` runs at most 3
times as fast as ``clk_rxu``, which includes the nominal clocks and those of the
throughput run.

Local stop. The stop mailbox carries the core's local stop (``stop_flag``) and the
node's number (``stop_node``), and ``stop_hops`` is removed. ``flow_ctrl`` sends an item
when either changes. ``ring_tx`` takes every item at once, sets included, whatever the
state of the core, into ``local_stop`` and ``local_node``, which are reset by ``por_n``
only. While the core is down, ``local_stop`` is also cleared when the lane's own counts
of both TX FIFOs are at or below 10 % (``coin_lane_low`` and ``pair_lane_low``, 51 and
25 words), because a core that is down writes nothing into the FIFOs and its holders
are empty after a drain and lost in a reset. After drain step 5 a core can only clear
its local stop, and ``flow_ctrl`` sends an item only for a change, so a stop that the
lanes cleared in a core stop is not sent again when the core runs.

Core down. ``flow_ctrl`` toggles ``core_alive`` at every second core cycle, a square
wave of 4 cycles. ``ring_tx`` synchronizes ``core_alive`` and ``arst_n`` of
``clk_core`` with one 2-bit ``sync_bit``. It takes the core as down while the
synchronized reset is low, or once 8 edges in a row have seen no change of the
synchronized ``core_alive`` (``alive_quiet``), and as running again from the edge after
the next change. A level of ``core_alive`` lasts 2 core cycles. Every level is
therefore sampled while ``clk_tx`` runs faster than half the frequency of ``clk_core``,
and the changes are then seen at most ceil(2 f_tx / f_core) + 1 edges apart, which stays
within 8 up to f_tx = 3.5 f_core. The detection holds for ``clk_tx`` from 0.55 to 3.5
times the frequency of ``clk_core``, where 0.55 leaves the synchronizer 1.5 ns of margin
at 120 MHz. At the nominal clocks (0.65) the changes are seen at most 3 edges apart, and
at the ``clk_tx`` of the throughput run (2.5) at most 6. Between ``pm_stop_ack`` and
the gating of ``clk_core`` the core is running, and the node behaves as in release 1.0.

Core reset. While ``srst_n`` of ``clk_core`` is low, the holders are lost, and
``flow_ctrl`` applies the thresholds of its local stop to the two TX FIFOs alone. It
keeps the stop while either holds more than 10 % (``coin_fill`` above 51 or
``pair_fill`` above 25), so a stop that rested on the holders alone ends in the reset,
and it raises the stop for a FIFO at 80 %, which a commit in the last cycles before
``srst_n`` falls can bring. From release 1.1 the ``fill`` register of ``tx_fifo_write`` is reset by
``por_n`` only. It is the committed write pointer less the synchronized read pointer,
both reset by ``por_n`` alone, so it stays exact through a core reset and in the cycles
after it. The local stop is reset by ``por_n``. After the reset it follows the usual
hysteresis, so a fill between 10 % and 80 % keeps it in force.

Relayed stop in the core. ``ring_tx`` passes its relayed stop to ``flow_ctrl`` through
the relayed stop mailbox, built as the stop mailbox in the other direction. An item
carries ``ring_stop`` and, while it is set, ``ring_stop_node`` (0 otherwise), so the
flag and the node cross together. ``ring_tx`` loads the fields when they differ from
the last item and no item is pending, and toggles ``ring_view_req`` one cycle later.
``flow_ctrl`` takes every item into ``ring_stop`` and ``ring_stop_node`` whatever the
state of the core, also while ``srst_n`` is low, and uses them for acquisition,
``STATUS.ring_stop``, ``STATUS.stop_node`` and ``STOP_TICKS``. Both sides of the
mailbox are reset by ``por_n`` only, and the core keeps no lapse of its own. A core
reset therefore changes neither field, a lapse, clear or ``clk_tx`` reset reaches
``STATUS`` only as it changes the lanes' relayed stop, and a status that a ``clk_tx``
reset catches before the lanes take it never reaches ``STATUS``. An item sent while
``clk_core`` is stopped waits, so the core holds the lanes' latest within two
handshakes of the restart.

Sent fields. Each lane sends the stop fields of the first case that applies:

* ``local_stop`` set: ``stop = 1``, ``local_node`` and ``stop_hops = 63``;
* ``ring_stop`` set: ``stop = 1``, ``ring_stop_node`` and ``ring_stop_hops`` less one;
* otherwise zeros.

The sent fields (``sent_stop``, ``sent_stop_node``, ``sent_stop_hops``) take these values
at every edge at which neither lane is sending a status packet, and every change makes a
status due on both lanes, as in release 1.0. Stop fields that the rule no longer gives
are sent only within the crossing latencies below. Each is counted in the RTL to the
edge that drives the first word of a status packet with the new fields onto a lane's
pins, with both ``clk_rxu`` and ``clk_tx`` at 12.8 ns.

.. csv-table::
   :header: "Change", "Counted from", "Cycles"
   :widths: 34, 46, 20

   "Relayed stop", "the ``clk_rxu`` edge that samples the last word of the status into the pin register", "4 ``clk_rxu`` and 5 ``clk_tx``"
   "Local stop, core running", "the core edge at which ``local_stop`` of ``flow_ctrl`` changes", "2 core and 5 ``clk_tx``"
   "Local stop, core reset", "the fall of ``rst_core_n``, both FIFO counts at or below 10 %", "5 ``clk_tx``"
   "Local stop, ``clk_core`` gated", "the last core edge, both FIFO counts at or below 10 %", "14 ``clk_tx``"
   "Local stop, core down", "the ``clk_tx`` edge at which the lane commits the read that brings its count to 10 %", "5 ``clk_tx``"
   "Relayed stop into the core", "the change of ``ring_stop`` in ``ring_tx``", "2 ``clk_tx`` and 4 core to ``STATUS``, 5 core to ``acq_active``"

Each figure grows by the waits that apply: up to 3 ``clk_tx`` cycles while a status
packet is in progress on either lane, the rest of the packet in progress on the lane
(up to 1 cycle on ``txd`` and 5 on ``txu``), and for a relay item that arrives before
the previous one has been acknowledged, such as a status right after another, up to
5 cycles more. An item of the stop mailbox or of the relayed stop mailbox that waits
for the previous one adds up to 3 core and 4 ``clk_tx`` cycles. The worst relayed stop
therefore takes 18 cycles on ``txd`` and 22 on
``txu``, and the worst hand-over at the gating of ``clk_core`` 18 and 22.

The change adds 57 flops and no port. ``ring_rx`` gains 23 (the relay mailbox and the
synchronizer of ``rst_tx_n``), ``ring_tx`` 51 (the relayed stop and its lapse,
``relay_open``, the local stop and node, the core-down detection, the relay request
synchronizer and acknowledge, and the two status count delays of row F7), and
``flow_ctrl`` loses 17 (its relayed stop, lapse count and ``stop_hops`` go, and
``core_alive``, its divider and the ``ring_stop`` synchronizer come). Synthesis with the
release settings gives 49,467 cells with 10,371 registers, against 49,338 and 10,314
for release 1.0. Its worst slack before layout is -0.68 ns against -0.75 ns, and its
total negative slack -12.9 ns against -17.0 ns. Its worst paths end at counters of the
register block that the change does not touch and in the time estimator. A fresh synthesis moves the cell count and
the slack by more than the change itself, so only the register count measures the
change. The change is built as a functional ECO on the routed database of
release 1.0 (see the integration notes).

Internal buses
--------------

.. csv-table::
   :header: "Bus", "From, to", "Signals", "Rule"
   :widths: 16, 18, 34, 32

   "Event record", "estimator to ``history``", "``ev_valid``, ``ev_time[15:0]``, ``ev_birth[6:0]``, ``ev_energy[15:0]``, ``ev_x[7:0]``, ``ev_y[7:0]``", "all from flops, valid in the ``ev_valid`` cycle, 32 cycles after beat 0; at least 12 cycles apart; never held"
   "Receive FIFO read", "``rx_fifo_read`` to its consumer", "``word0``, ``word1``, ``avail[6:0]``, ``pop[1:0]``, ``packet_end``", "``avail`` zero-extended from 6 bits; the consumer tracks packet boundaries from the type byte of ``word0`` and pulses ``packet_end`` from a flop in the cycle after the last pop of each packet"
   "TX FIFO write", "``ring_fwd`` to ``tx_fifo_write``", "``wr_valid``, ``wr_word[31:0]``, ``wr_commit``, ``room``", "one word per cycle, commit with the last word"
   "Relay mailbox (release 1.1)", "``ring_rx`` (``rxu``) to ``ring_tx``", "``relay_req``, ``relay_ack``, ``relay_stop``, ``relay_stop_node``, ``relay_stop_hops``", "toggle handshake, fields stable while ``relay_req`` differs from ``relay_ack``"
   "Stop mailbox", "``flow_ctrl`` to ``ring_tx``", "``stop_req``, ``stop_ack``, ``stop_flag``, ``stop_node``, ``stop_hops``", "toggle handshake as above; every change of the stop fields is a new request; release 1.1: local stop and node number, without ``stop_hops``"
   "Lane configuration mailbox", "``flow_ctrl`` to ``ring_tx``", "``lane_req``, ``lane_ack``, ``lane_collection``, ``lane_match_limit``, ``lane_retention``, ``lane_link_allow``", "toggle handshake as above; every change of one of the four registers is a new request"
   "Relayed stop mailbox", "``ring_tx`` to ``flow_ctrl``", "``ring_view_req``, ``ring_view_ack``, ``ring_view_stop``, ``ring_view_node``", "toggle handshake as above; every change of the lanes' relayed stop or its node is a new request"
   "Hold flags", "``ring_rx`` to ``ring_tx``", "``hold``", "level, synchronized in ``ring_tx``; cleared at once by the receiver's ``arst_n``"
   "Fill thresholds", "``flow_ctrl`` to ``ring_tx``", "``coin_high``, ``coin_low``, ``pair_high``, ``pair_low``", "levels registered in ``flow_ctrl`` and cleared by its ``arst_n``, synchronized in ``ring_tx``"
   "Remote counts", "each domain to ``cfg_regs``", "Gray counts of 8 to 13 bits", "one step per source cycle at most"
   "Receiver configuration", "``cfg_regs`` to both ``ring_rx``", "``config_req``, ``config_ack``, ``cfg_hold_lapse``, ``cfg_node``", "toggle handshake, held values stable while ``config_req`` differs from the synchronized ``config_ack``"
   "Core levels", "``flow_ctrl`` to ``sns_if``, ``sns_if`` to ``drain_ctrl``", "``acq_active``, ``sns_quiet``", "levels, synchronized by the receiver"
   "Core down (release 1.1)", "``flow_ctrl`` and ``u_rst_core`` to ``ring_tx``", "``core_alive``, ``arst_n`` of ``clk_core``", "square wave and reset level, synchronized in ``ring_tx``"
   "Lanes' reset (release 1.1)", "``rst_tx_n`` pin to ``u_ring_rxu``", "``tx_reset_n``", "level, synchronized in ``ring_rx``"

TX FIFO words. The coincidence FIFO holds ``W0 = {stamp[7:0], node[8:0],
hops_left[5:0], age[5:0], 3'b0}`` and ``W1 = {time[15:0], 16'b0}``. The pair FIFO holds
``W0 = {type, stamp[6:0], bits 23:0 of the link W0}``, with ``type`` 0 for a CDP and 1
for a true pair, and then the link words with the unused bits and the low 16 bits of the
last word zero. ``stamp`` is ``tx_time`` when the first word is written. The lane puts
the K character in place of the top byte, adds ``(tx_time - stamp)`` (modulo 256 on the
coincidence lane and 128 on the pair lane) and ``cfg_link_allow`` to the age,
saturating at 63, and writes the CRC. A residence of 64 ticks (4.1 us) or more gives
age 63. A held coincidence lane drops expired packets from its head, so its packets
never wait 256 ticks.

On the pair lane the 7-bit stamp gives the residence only modulo 128 ticks, and a CDP
can wait longer than that behind true pairs on a held lane. The lane therefore records
its synchronized write pointer at the start of every period of 64 ticks (``tx_time``
bits 5:0 zero) in a recent mark, and moves the previous recent mark to an older mark.
A packet that lies ahead of the older mark was published before the start of the
previous period, so it has waited at least 64 ticks. A packet ahead of the recent mark
but not of the older one was stamped before the start of the current period and after
the start of the previous one, less the few core and ``clk_tx`` cycles from its stamp to
its publication. Its residence modulo 128 is therefore exact unless it is below the
ticks since the current period began, in which case it has waited 128 ticks or more.
The lane takes both cases as a residence of 64 or more, so the age saturates at 63 and
such a CDP is dropped and counted in ``TXU_EXPIRED``. A mark that the committed read
pointer passes follows that pointer, so the 9-bit pointer compare never aliases. The
marks must not follow the head, because a ``clk_tx`` reset returns the head to the
committed pointer, and the packets between the two, such as a true pair sent again,
would then lie behind a mark and be sent with age 63. The two marks take 18 flops,
reset by ``por_n``.

Match pipeline
--------------

One packet enters the pipeline per cycle, at edge E0, and each later edge is one
cycle on.

.. csv-table::
   :header: "Edge", "What happens at the edge", "Work in the cycle that follows"
   :widths: 8, 44, 48

   "E0", "A join request that ``join_ready`` admits, or else the ``rxu`` head packet (both words), is loaded into the E0 register and popped.", "Self, forwarding and field-of-view checks. Bins of ``time - 32`` and ``time + 32``, their bank and address."
   "E1", "Both banks sample their addresses on port A. A port B write to the same address at this edge disables that port A, and its word is kept with a flag. During a sweep neither bank is read, and a flag marks the lookup. A forwarded packet goes to ``ring_fwd``.", "Macro access."
   "E2", "Both bin words are captured in ``bin_index``, and the flags move on one stage. After the capture flops the kept word or zero takes the place of the macro's data where a flag says so.", "Own times from address and fine time, window or exact compare, nearest selection, ``owned`` read for the selected slot with the bypass, role decision and the tag decision against ``mrec_free``."
   "E3", "Hit, slot, kind, claim and the tag decision are registered.", "Record built."
   "E4", "``owned[slot]`` is set, the record enters the pair queue, counters count.", ""

Bypasses. A lookup in its E2 cycle reads ``owned`` while the lookup ahead of it is in
its E3 cycle, whose tag lands at the same edge. The E3 register's slot and tag bit are
therefore compared with the slot being read, and a match counts as owned. A lookup
takes a first match only when ``mrec_free``, less one if the lookup in its E3 cycle
holds a record, is at least one, and a join that finds its event takes a place by the
same rule. Walker records have places of their own, so the queue never overflows. Tags
from lookups two or more ahead are already in the array. The port B write bypass covers
a lookup and a write of the same bin at E1. No other bypass is needed, and the pipeline
never stalls: a lookup or join that cannot place its record counts ``MATCH_BUSY``.

Retirement. The retirement walker clears the bin, and the clear's write edge is W.
Every lookup that could have read the bin before the clear had its E1 at W - 1 or
earlier and its E4 at W + 2 or earlier, and a lookup with E1 at W takes the cleared
word by bypass. The close record is therefore offered no earlier than W + 3, and since
the pair unit handles it after every match record of its slot that entered before it,
the close sees every match of the event. A slot is inserted again only after its close
has been counted.

Flow-control budget
-------------------

The pair FIFO is the smaller, so it sets the budget. From the moment the core commits
the word that brings its fill to 205, every word that still reaches it must fit in the
51 words of headroom. The pair unit starts no packet above 205 words, so only words
from the link use that headroom. They are the words that the downstream neighbour sends
until its hold takes effect, and the words already on their way at the crossing. With
the FIFO not draining at all and each synchronizer taken at 3 cycles of its clock:

.. csv-table::
   :header: "Step", "ns", "Derivation"
   :widths: 48, 10, 42

   "Fill and level registered in the core and carried into ``clk_tx``", "55.1", "2 core cycles and 3 ``clk_tx`` cycles"
   "Coincidence or status packet in progress on this node's ``txd``", "25.6", "2 words; the next packet is chosen during the last word"
   "Status packet", "25.6", "2 words"
   "Link and SerDes, downstream", "L", ""
   "Neighbour's ``rxu`` receiver to its registered hold flag", "51.2", "port flop, alignment, CRC check, flag: 4 cycles"
   "Hold flag into the neighbour's ``clk_tx``", "38.4", "3 cycles"
   "True pair in progress on the neighbour's ``txu``", "76.8", "6 words"
   "Link and SerDes, upstream (words on their way)", "L", ""
   "Rest of a 6-word packet before its CRC is checked", "64.0", "5 words"
   "This node's ``rxd`` receiver: port flop, alignment, CRC check", "38.4", "3 cycles"
   "Committed packet count into ``clk_core`` and the write pointer, a pair-unit packet in progress, forwarding", "91.7", "3 + 6 + 2 core cycles"
   "Total", "466.8 + 2 L", ""

The receiver steps its committed packet count at the edge of the commit, so no cycles
lie between the CRC check and the crossing. The headroom is 51 words of 12.8 ns,
652.8 ns, so ``2 L <= 186.0 ns`` and the link and SerDes latency must be at most
93.0 ns in each direction, which is the bound in the integration notes. Status packets of the neighbour are counted as data, which adds a
little margin. The coincidence FIFO has 102 words of headroom and its neighbour's
packets are 2 words long, so the same count leaves it more than 400 ns per direction.
A packet that finds a FIFO full despite this, for example behind a longer link, is
dropped and counted.

Throughput
----------

Events. The reader reads one beat per cycle and starts an event's beat 0 in the cycle
after the previous event's beat 11. The estimator is fully pipelined and takes one
event per 12 cycles, and insertion takes at most 4 history-port cycles of every 12,
with priority on the port, so nothing behind the reader can slow it. The event interval
is therefore 12 cycles whenever the input buffer is not empty. The sensor port
delivers an event every 120 ns at 100 MHz, which is 14.4 core cycles, so the
throughput run drives ``clk_sns`` at 125 MHz or more to keep the buffer full.

Packets. A lookup enters E0 every cycle and the pipeline never stalls: forwarding is
handed to a one-packet buffer at E1 and dropped when it cannot be written, and a first
match that finds the pair queue full is counted and not taken. The receive FIFO gives
both words of a coincidence packet in one cycle. The packet interval is therefore one
cycle whenever the ``rxu`` FIFO holds a packet and no CDP addressed to this node waits
to be joined, since a join takes the place of one ``rxu`` packet, or two right behind
another join. A link delivers one word per 12.8 ns, 0.33 packets per core cycle, so the
throughput run drives ``clk_rxu`` at 250 MHz or more (two words per core cycle). It also
drives ``clk_tx`` at 250 MHz, so the coincidence FIFO drains faster than its write port
can fill it, stays below 80 % and never stops acquisition. Forwarded packets beyond the
write port's rate of one word per core cycle are dropped and counted. The run prints
``FIGURE event_interval_cycles`` and ``FIGURE packet_interval_cycles`` measured over a
window in which input is always waiting.

Clock gating
------------

From release 2.0 the clock of every register group that changes rarely passes a clock
gate. A group is the set of flops, at least eight, that shares one load condition, and
its gate is a ``clock_gate`` instance (sg13g2_slgcp_1) named ``u_<group>_gate`` in the
unit that holds the group, with ``scan_en`` on its test enable. The gate's latch takes
the enable while the clock is low, so the gated clock has no glitch. Inside a gated
block the register loads on every gated edge, and the recirculating multiplexer that
held its value is gone. The enable of a group is the OR of every way the group can
change: its loads, its synchronous clear, and the reset of its flops, so that a
synchronous reset and an asynchronous reset both take effect at the next clock edge.
With ``scan_en`` high every gate is open, so every gated flop shifts.

Pipeline stages that loaded on every cycle in release 1.x (divider stages, estimator
terms and sums, match-engine stages) are gated by the valid bit of the data that they
take. Their flops now hold the last valid data instead of taking idle data, which no
consumer reads, because every reader qualifies them with a valid, a look, a tag or a
record bit. A register array written a word at a time has a gate for each word, or for
each group of words where a word is shorter than eight bits. While a gate is closed
its flops' master latches are open, so a data input that changes still draws power.
The receive FIFO words therefore take a store word that is held at zero between
writes.

Gated groups
~~~~~~~~~~~~

The table lists the gates by unit. Gates and flops are counted in the synthesized
netlist of the present RTL, where each gate is the sg13g2_slgcp_1 cell ``u_cell`` of a
``clock_gate`` instance. Duty is the fraction of cycles in which an enable is high on the
sustained workload, averaged over the unit's gates, and the saving is derived below. Both
were derived for release 2.0, and the later repairs changed only the counts of gates and
flops.

.. csv-table::
   :header: "Unit", "Clock", "Registers", "Enable terms", "Gates", "Flops", "Duty", "Saving (mW)"
   :widths: 13, 8, 25, 26, 6, 6, 7, 9

   "``cfg_regs``", "core", "48 counters, read data, the receivers' held ``NODE`` and ``HOLD_LAPSE`` (one group per receiver)", "the counter's count inputs, or its synchronized Gray count against its low bits; a read access; a load of the receiver's held values", "51", "1,593", "0.9 %", "9.70"
   "``pair_unit``", "core", "match record places with their entry stamps, walker places, pending capture", "record written to the place; walker taken; SRAM access in the previous cycle", "13", "859", "0.7 %", "4.38"
   "``history``", "core", "owner bits by 16 slots, captures, time and word registers", "insert or tag of a slot in the word; read owner; timeout read", "37", "767", "0.8 %", "4.25"
   "``ring_rx`` (``rxd``)", "``clk_rxd``", "FIFO words, packet check, ``hold_lapse``", "write of the word; word start or body word; change of the synchronized configuration request", "34", "1,048", "1.0 %", "3.59"
   "``ring_rx`` (``rxu``)", "``clk_rxu``", "FIFO words, packet check, ``hold_lapse`` and ``own_node``", "write of the word; word start or body word; change of the synchronized configuration request", "34", "961", "1.1 %", "3.36"
   "``divider`` (two)", "core", "operands, seven stages, quotient", "valid of the stage's input", "18", "650", "4.5 %", "3.57"
   "``est_time``", "core", "offsets, corrected counts, terms, sum, reference, hold, output", "phase, beat, term and output valids", "7", "454", "24 %", "1.76"
   "``ring_tx``", "``clk_tx``", "prefetch queues, read captures, CRCs, marks, resend end", "capture into the queue slot; issue; status or packet start", "14", "365", "10 %", "1.24"
   "``match_engine``", "core", "join hold, E0 to E3 stage data", "join or coincidence taken; the previous stage's valid", "6", "223", "6 %", "1.21"
   "``ring_fwd``", "core", "own entry, forward entry, join and pair words, second time", "local or forward load; join start; copy or write", "7", "219", "9 %", "1.12"
   "``ibuf_reader``", "core", "birth table, staged beat", "birth published; buffer read; stage valid", "3", "233", "38 %", "1.03"
   "``sns_if``", "``clk_sns``", "slot wait table and stale marks", "event complete", "1", "147", "5.7 %", "0.63"
   "``est_sums``", "core", "row and column sums, energy, moments, record", "fire, sum valid, sums done, divider valid", "4", "130", "20 %", "0.63"
   "``tx_fifo_write`` (two)", "core", "write pointer, SRAM address and data", "write valid", "2", "100", "19 %", "0.53"
   "``bin_index``", "core", "write word", "write operation", "1", "16", "9 %", "0.08"
   "Total", "", "", "", "232", "7,765", "", "37.1"

The configuration bank keeps its gate of release 1.0 (321 flops, opened by a register
write), which the table leaves out, so the netlist has 233 gates. Of its 10,624 flops,
8,086 are behind a gate. The groups of the receivers' configuration (the held values in
``cfg_regs``, 17 and 8 flops, and the copies in ``ring_rx``) are new since the
derivation and are left out of its duty and saving. The lane configuration and relayed
stop mailboxes are not gated, like the rest of the stop mechanism.

Registers that are never gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Synchronizer flops, Gray counts and pointers and their synchronized copies, and the
  reset synchronizers, because a crossing must sample on every edge of its clock.
* The time bases, prescalers and lapse counters, which change on every cycle.
* The port flops that carry the specification's port budgets (the pin and capture
  registers of the links and the sensor, the transmit data, the register port's
  address, write data and write flops), so that their clock arrives at the port's
  mean. The register read data is gated: its pins are bounded from the handshake
  without clock latency, so its clock arrival carries no budget.
* The stop mechanism of release 1.1 (mailboxes, relay, local stop, core state for the
  lanes), whose behaviour at a stopped or reset core must not change.
* State machines, counters and pointers that load on most cycles, and groups of fewer
  than eight flops, where a gate costs about as much as it saves.

Enable timing
~~~~~~~~~~~~~

A gate stands near its flops and drives them through its own subtree, so its clock pin
is reached about one buffer level and the gate's own delay before its flops, about
0.45 ns at the slow corner. That time is taken from the enable path, which must also
meet the gate's setup and the setup uncertainty:

.. csv-table::
   :header: "Clock", "Period (ns)", "Uncertainty (ns)", "Gate ahead (ns)", "Enable budget (ns)"
   :widths: 20, 20, 20, 20, 20

   "``clk_core``", "8.333", "0.25", "0.45", "about 7.1"
   "``clk_sns``", "10.0", "0.3", "0.45", "about 8.7"
   "``clk_rxu``, ``clk_rxd``, ``clk_tx``", "12.8", "0.4", "0.45", "about 11.5"

The budgets leave about 0.5 ns for the gate's setup and clock-to-output of the launching
flop. Every enable comes from flops of its own clock through a few levels of logic,
except the count input of the ``CDP_CROSSED`` counter, which passes through the pair
unit's age comparison (about 25 levels) and arrives 3.2 ns after the clock in
synthesis, and the enables that start at a domain's synchronized reset, which reach
hundreds of flops until the reset trees are built. No enable takes a term from another
clock's flops, such as the receive FIFO's read multiplexer, because a change there
while the gate's latch closes would clip the gated clock of a whole group. The entry
gates of the match engine and the join and pair word gates of the forwarding unit
therefore open on every look at a FIFO head, a superset of their loads. The registers
that other domains use reach them only through the configuration handshakes, whose
copies are loaded by gates of their own domain, so no enable takes a term from the
configuration bank either. The placement step stops on any such path.

Divider margin
~~~~~~~~~~~~~~

The quotient of an event is used once, at the history write. Beat 0 of an event enters
the estimator in cycle B, ``div_valid`` rises in cycle B+23, the stages take the data
in turn, and the quotient register loads at the edge that starts cycle B+32, the cycle
of ``ev_valid``. The history SRAM takes ``ev_x`` and ``ev_y`` at the edge that ends that
cycle. The quotient is therefore valid in exactly the write cycle, with no spare cycle.
In release 1.1 the ungated stages gave the quotient 9 cycles before the write and held
it 2 cycles after it at an event every 12 cycles. The estimator's valid pipeline (23
cycles) and the divider's depth (9 cycles) must together stay at 32 cycles, so that a
change of either timing is seen at once.

Power derivation
~~~~~~~~~~~~~~~~

The saving is derived bottom-up from sign-off's per-instance power of release 1.1 at
the typical corner on the sustained workload (run r18, 77.4 mW). Each flop's power is
split into the part of its clock pin, taken with its other pins held at their duty, and
the rest. The clock trees are split into leaves, which drive a flop or a gate, and the
trunk. Nearly all flop power is on the clock pin:

.. csv-table::
   :header: "Part", "Release 1.1 (mW)"
   :widths: 60, 40

   "Flop clock pins", "40.03"
   "Flop data", "2.33"
   "Clock tree leaves", "11.65"
   "Clock tree trunk", "6.04"
   "SRAMs", "14.85"
   "Logic", "2.51"
   "Total", "77.42"

For each gate the expected saving is the clock-pin power of its flops times the
fraction of cycles in which its enable is low, the same fraction of the leaf power that
reached those flops (each leaf net's driver shared over its loads), and for flops that
loaded on every cycle the same fraction of their data part, less the gate's own power
(2 uW, as measured on the configuration bank's gate). Flops renamed by the change take
the mean of their unit. ``make power-derivation`` computes it from the rebuilt release
1.1 layout, the gate duties of the RTL (``make gate-duty``) and the synthesized
netlist.

Taken largest first, the counters (9.5 mW), the ``rxd`` and ``rxu`` FIFO words (6.9 mW),
the pair unit's record places (3.4 mW) and the history owner bits (2.9 mW) bring the
total to about 54.8 mW, and the two dividers (3.6 mW) to about 51.3 mW, which meets the
60 mW target with 8.7 mW of margin. The remaining groups add 10.9 mW more.
The derivation expects the gated design to draw about 40.4 mW: flop clock pins about
11.4 mW, leaves about 3.4 mW, trunk 6.0 mW, SRAMs 14.9 mW, logic and flop data about
4.2 mW and the gates 0.4 mW. The trunk and the SRAMs are not changed by gating. The
leaf part assumes that a closed gate stops every buffer between itself and its flops,
which holds only with the subtree structure of the clock tree section.

The derivation was checked on the layout with its clock trees before routing, with
wires estimated from the placement and the activity of the sign-off run's workload
(``make power-cts``), and then by sign-off's power check on the routed layout (run
r20). Sign-off's power check itself cannot run before routing, since its extraction
needs routed nets. The figures below replace the derived ones:

.. csv-table::
   :header: "Part (mW)", "Release 1.1", "Derived", "Before routing", "Routed (r20)"
   :widths: 28, 18, 18, 18, 18

   "Flop clock pins", "40.03", "11.4", "11.48", "11.50"
   "Flop data", "2.33", "1.7", "3.18", "3.16"
   "Clock gates", "0.00", "0.4", "0.43", "0.43"
   "Clock tree leaves", "11.65", "3.4", "6.42", "5.89"
   "Clock tree trunk", "6.04", "6.0", "3.52", "3.14"
   "SRAMs", "14.85", "14.9", "14.84", "14.85"
   "Logic", "2.51", "2.5", "2.25", "2.12"
   "Total", "77.42", "40.4", "42.11", "41.08"

The total is within 0.7 mW of the derivation. The parts differ where the derivation's
assumptions did not hold. The leaves include the gate trees, at least one buffer
behind every gate, whose buffers toggle in every cycle that their gate is open, and
the parent trees' leaves, which toggle in every cycle. The trunk fell by half, because the
parent trees reach 231 gates and 2,450 ungated flops instead of 10,388 flops. The flop
data part rose by 0.8 mW, the data activity at the inputs of gated flops whose latches
are open while their gate is closed, of which the receive FIFO words' part was removed
by the store word. Release 2.0 draws 41.1 mW, 47 % less than release 1.1 and 18.9 mW
under the 60 mW target.

Size and outline
----------------

The figures in this section come from the first synthesis and placement of the
complete RTL, before RTL freeze, and will change with it. The first synthesis at 16
counts per cycle gave 46,713 cells, 8 of them macros, with 9,596 registers and
0.820 mm2 of cell area, against the plan's 35,700 cells and 7,500 flops.
``COUNTS_PER_CYCLE`` is therefore set to 8, the low end of its range.

.. csv-table::
   :header: "Figure", "Planned", "Measured"
   :widths: 52, 24, 24

   "Synthesized cells at 16 counts per cycle, macros included", "35,700", "46,713"
   "Registers at 16 counts per cycle", "7,500", "9,596"
   "Cell area at 16 counts per cycle, macros excluded", "", "0.820 mm2"
   "Synthesized cells at 8 counts per cycle, macros included", "about 34,000", "45,809"
   "Registers at 8 counts per cycle", "", "9,508"
   "Placed instances at 8 counts per cycle, before the clock tree", "about 32,000", "53,207"
   "Standard-cell area placed, before the clock tree", "0.88 mm2 with the tree", "0.996 mm2"

The placed figures include the scan flops, 2,865 tie cells and the repair buffers.
The planned size of about 32,000 placed cells is exceeded by about two thirds, and the
planned size is corrected to the measured one. The design is neither padded nor cut to
reach a size. The flops of the first synthesis at 8 counts per cycle fall on the unit
groups as follows. Synchronizers are counted in the unit that contains them.

.. csv-table::
   :header: "Unit group", "Planned cells at 16", "Flops at 8, measured"
   :widths: 52, 24, 24

   "sensor interface, input-buffer reader", "1,100", "559"
   "estimator time path", "5,000", "473"
   "estimator sums", "3,500", "139"
   "two dividers", "4,000", "650"
   "match engine, history, bin index, match-state array", "6,000", "1,137"
   "pair unit, forwarding, flow control, ages, drain", "6,000", "713"
   "register block and counters", "4,000", "2,260"
   "two receivers with their FIFOs", "3,600", "2,444"
   "two transmit lanes and TX FIFO write sides", "2,000", "1,103"
   "resets, synchronizers, clock gates", "500", "30"
   "Total", "35,700", "9,508"

The main causes of the excess are these:

* The register block holds 48 counters of 32 bits with their adders, and 21 remote
  counts with two-flop synchronizers, 2,260 flops in all where the plan counted
  4,000 cells.
* Each receive FIFO holds 32 words of 32 bits in flops, 2,048 flops for the two, with a
  two-word read multiplexer in the core, where the plan counted 3,600 cells for both
  receivers.
* The layout ties the reset pin of every scan flop without an asynchronous reset high,
  and every unused SRAM input low. The tie-high cells are shared within a fanout of 8,
  which leaves 1,539. The tie-low cells are not shared on macro pins, which leaves
  1,326, where the plan expected about 220 ties in all.

The estimator sums scale with ``COUNTS_PER_CYCLE`` (about 1,800 cells at 8 and 7,000
at 32 by the plan's estimate).

Receive FIFOs. The core takes a coincidence packet per cycle from ``rxu`` and a word
per cycle from ``rxd``, faster than a link delivers one word per 12.8 ns, so a receive
FIFO holds only the words in flight around its crossing. These are the packet being
received (up to 6 words, for which room is reserved at its start), the published write
pointer stepping over it (3 receive cycles), its synchronizer and register in the core
(3 core cycles), the read pointer stepping back (up to 3 core cycles) and its
synchronizer in the receive domain (3 receive cycles). The four crossing terms and the
cycle of ``packet_end`` take 135 ns, 11 words. The packet being read in the core is held
back until it ends, up to 6 words more, so 23 words are in flight with the packet.
32 words leave a margin of 9, and 64 words would add about 4,000 cells without a use.

Utilization is counted as standard cells plus macros over the core less the part of
the keep-out inside it, and the outline is a rectangle of 1.25 to 1 at 53 %. Until RTL
freeze the floorplan script derived the core from the placed cell area. Since RTL freeze
it takes the outline derived in the next section as fixed figures:

* standard cells: 1.084 mm2 routed, at RTL freeze;
* macros: 0.9166 mm2 (table under Memories);
* keep-out inside the core: 250 by 250 um, 0.0625 mm2;
* core: (1.084 + 0.9166) / 0.53 + 0.0625 = 3.837 mm2;
* core 2,190.24 by 1,753.92 um (4,563 sites by 464 rows, 3.842 mm2) after rounding,
  and die 2,210.4 by 1,776.6 um (3.927 mm2) with margins of 21 sites and 3 rows.

The RTL changes after freeze (Design review, rows F1 to F6) added about 240 flops and
2 % of routed cell area, and on that core the routed layout filled 53.6 % (run r12).
The core therefore takes 15 sites and one row more, 2,197.44 by 1,757.70 um (4,578 sites
by 465 rows, 3.862 mm2), and the die is 2,217.6 by 1,780.4 um (3.948 mm2, 1.246 to 1),
within the die area of 3.905 to 3.950 mm2 that the specification's limits allow. At
53 % this core holds 1.097 mm2 of standard cells. The floorplan check holds the routed
layout within half a point of 53 %, and the placed one between 51 and 53.5 %, since
the clock tree and hold buffers add about a point. Sign-off counts the keep-out as
core and reads about 1 % lower.

Release 2.0 keeps the rule of 53 % and derives its outline again. On release 1.x's
core the gated design filled only 52.4 % after routing (1.074 mm2 of standard cells),
outside the half point within which the outline and its pins would have been kept, so
the outline is derived from the routed area at release 2.0's RTL freeze, with the same
aspect, edges, pin order and data flow:

* standard cells: 1.074 mm2 routed, at release 2.0's RTL freeze (commit aabfc46, the
  last change of the RTL);
* core: (1.074 + 0.9166) / 0.53 + 0.0625 = 3.819 mm2;
* core 2,184.0 by 1,746.36 um (4,550 sites by 462 rows, 3.814 mm2, 1.251 to 1) after
  rounding, and die 2,204.16 by 1,769.04 um (3.899 mm2) with the same margins.

At 53 % this core holds 1.072 mm2 of standard cells. The scripts place macros, pins,
the keep-out and the power grid from the die size, so the floorplan table below moves
with it, and release 2.0's configuration holds the die area as a goal within about 0.3
points of utilization.

Release 2.1 and 2.2 keep this outline with its pins, since the chip holds the block's
abstract and the specification's limits hold the die area to 3.877 to 3.921 mm2. The
repairs of release 2.2 add 3 % of cell area (236 registers and their logic, most of
them in the configuration handshakes, the pair unit's stamps and the history's time
base), and its routed layout fills 54.0 % of the core less the keep-out, 1.0 point above
the 53 % for which the outline was derived. The router finishes with no violation and
every slack is met at that density, so the outline is kept. The floorplan check holds
the routed layout of release 2.2 within 0.3 points of 54.0 %.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c22b076, the RTL of the first whole sign-off run (r09 in
the run records). From then on an RTL change needs a reason from a report, a review
or a failing test, written in its commit. The measured figures of that run's routed
layout and the outline they give by the derivation above are these:

.. csv-table::
   :header: "Figure", "Measured at freeze"
   :widths: 60, 40

   "Synthesized cells, macros included", "48,598"
   "Registers", "10,069"
   "Standard-cell area, routed (tree, hold and repair buffers included, fill excluded)", "1.084 mm2"
   "Macro area", "0.917 mm2"
   "Core, (1.084 + 0.917) / 0.53 + 0.0625", "3.838 mm2"
   "Core at 1.25 to 1", "about 2,190 by 1,752 um"

From run r11 on, the layout takes this outline (Size and outline). The faults found
after freeze, rows F1 to F6 of the design review, changed the RTL with a failing test
each. At release 1.0 (run r13) synthesis gives 49,330 cells with 10,314 registers, and
the routed layout 59,626 cells with 1.110 mm2 of standard-cell area, for which the core
was widened within the specification's die area.

Floorplan
---------

Coordinates are in um from the die's south-west corner, for release 2.0's die of
2,204.16 by 1,769.04 um derived above. Macros sit on the periphery with their pin edge toward the
logic, in R0 or MX only (no rotation, for the bit-cell poly direction), with a 20 um
halo and at least 40 um of channel where pins face. The scripts find every macro by its
instance name and compute these places from the die size.

.. csv-table::
   :header: "Instance", "Lower-left", "Orientation", "Reason"
   :widths: 20, 16, 16, 48

   "``u_ibuf0``", "(299.5, 11.3)", "MX, pins north", "south edge; sensor write and core read capture share the 200 um band above"
   "``u_ibuf1``", "(1,202.4, 11.3)", "MX, pins north", "south edge; the 200 um gap between the two holds the sensor pins"
   "``u_pair_fifo``", "(10.1, 351.5)", "MX, pins north", "west, lower half, above the capture band, beside the ``txu`` pins"
   "``u_coin_fifo``", "(1,508.2, 351.5)", "MX, pins north", "east, lower half, above the capture band, beside the ``txd`` pins"
   "``u_bin_even``", "(10.1, 1,149.1)", "MX, pins north", "west, upper half, coincidence packets enter from the west"
   "``u_bin_odd``", "(453.1, 1,149.1)", "MX, pins north", "beside the even bank, two halos apart"
   "``u_history_ram``", "(10.1, 1,564.9)", "R0, pins south", "north-west corner, facing the banks across a 200 um match-engine channel"
   "``u_pending_ram``", "(1,409.3, 1,296.5)", "R0, pins south", "east, one halo below the keep-out, CDPs enter from the east"

The keep-out covers the north-east 250 by 250 um of the core, x 1,944.1 to 2,194.1 and
y 1,507.7 to 1,757.7, and its obstructions run on to the die edge at x 2,204.16 and
y 1,769.04. It holds no cell, signal wire or block grid. The units are not fenced, and
the placer puts them by their connections. In the layout of run r13 the receivers
sit near their pins, ``sns_if`` between and above the input buffers, the estimator
above them and along the west edge, the match engine between the bin banks and the
history, the register block east of centre with its 48 counters, and ``ring_tx``
between its two FIFOs (the picture in the README shows each unit).

.. csv-table::
   :header: "Edge", "Pins", "Placed in run r20", "Layer"
   :widths: 10, 40, 30, 20

   "South", "``sns_*`` (67)", "x 1,023 to 1,181", "Metal2"
   "West", "``txu_*`` (36)", "y 506 to 536", "Metal3"
   "West", "``rxu_*`` (36)", "y 816 to 858", "Metal3"
   "East", "``txd_*`` (36)", "y 588 to 618", "Metal3"
   "East", "``rxd_*`` (36)", "y 1,208 to 1,245", "Metal3"
   "North", "``scan_*`` and ``pm_*`` (20)", "x 816 to 1,061", "Metal2"
   "North", "clocks (5)", "x 1,062 to 1,142", "Metal2"
   "North", "``por_n`` and resets (6)", "x 1,143 to 1,154", "Metal2"
   "North", "``cfg_*`` (83)", "x 1,202 to 1,908", "Metal2"

The pin placer puts each group at the part of its edge region nearest the logic that
it serves, at the minimum pitch. The clock pins sit together at x 1,062 to 1,142 on the
north edge, north of centre and west of the keep-out. The core trunk runs from there to the centroid of the core
flops, which the input buffers and the keep-out push south and west of the die centre.

Clock trees
-----------

``clk_core`` runs from its pin through a trunk of buf_16 stages, one every 250 um, to the
centroid of the core's registers, where the register tree hangs from the last stage
and the SRAMs take a shorter branch from the stage before it. The other clocks are
built from their pins. Each domain's synchronized resets are rebuilt as buffer trees
of equal depth, so that one edge releases the whole domain.

A clock gate drives its flops through its own tree. After placement each gate is moved
to the centroid of its flops. The tree step then builds every gate's tree first, with
at least one buffer behind each gate, and holds it while it builds the parent trees,
which reach the ungated flops and the gates' clock pins and count each gate's own delay
at its clock pin. Gated and ungated flops of a domain therefore arrive together: on the
routed layout of release 2.0 each gate's flops lie within 0.07 ns of their clock's mean
at every corner. A gate's clock pin is reached the gate's own tree delay before its
flops, 0.55 ns on average at the slow corner and at most 0.91 ns
(``u_est_sums.u_operand_gate``), which the enable path loses. After the tree step the
worst enable path has 6.3 ns of setup slack at the slow corner.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``, and each SRAM's ``VDD!`` and ``VDDARRAY!``
join ``VDD``. Standard cells take Metal1 rails along their rows. TopMetal1 stripes run
north to south across the core, 2.2 um wide at a pitch of 75.6 um per pair, and reach
the rails through stacked vias at every crossing. They carry the block's supply pins,
and sign-off feeds the grid where the chip's TopMetal2 straps cross them, at the pitch
that the integration notes state. Over each macro, Metal5 stripes run east to west,
2.2 um wide at a 20 um pitch, crossing the macro's Metal4 supply pins and the TopMetal1
stripes above. Signals use Metal1 to Metal5 only, TopMetal2 belongs to the chip, and
no grid enters the keep-out.

The static drop limit is 3 % per rail, 36 mV at 1.2 V. The block draws about 21 mA at
the typical corner (an estimate of 25 mW from the clock tree, the logic and the SRAMs at
the sustained workload's activity). Spread over 458 rows, a Metal1 rail (0.135 ohm per
square, 0.44 um wide) fed every 75.6 um drops about 5 uV, and a TopMetal1 stripe
(0.021 ohm per square) fed every 150 um by the chip's straps drops about 6 uV, so the limit is set by the
vias and the chip's straps, and sign-off's analysis with the workload's activity
measures it. These figures are estimates.

Scan
----

Scan uses eight chains of sg13g2_sdfrbpq flops, swapped after the floorplan and stitched
by location after global placement. No chain crosses a clock domain, so no lockup latch
is needed. Chains 0 to 3 are on ``clk_core`` and balanced within it, and chains 4 to 7
are on ``clk_sns``, ``clk_rxu``, ``clk_rxd`` and ``clk_tx``. By the flops of the first
synthesis at 8 counts per cycle, the core chains are about 1,500 flops each, the
``clk_rxu`` and ``clk_rxd`` chains about 1,160 and 1,200 (their FIFO storage), the
``clk_sns`` chain about 290 and the ``clk_tx`` chain about 860, so one load takes about
48 us at 25 MHz. No chain ends on the first stage of a synchronizer. Clock gates take
``scan_en`` on their test enable, ``scan_en`` holds every SRAM enable low so that
shifting never writes a macro, ``scan_en`` gets its own buffer tree, and ``scan_mode``
bypasses the reset synchronizers.

Spare cells
-----------

From release 2.1 the layout carries spare cells, so that a later fix can be made in the
metal layers alone. They are inserted by the layout flow and are not in the RTL. A
spare group's place and its flops' clock domain follow from the floorplan and the
placement, which the RTL does not know, and as RTL instances they would need to be
kept through synthesis and would stand in the testbench's coverage and mutant draw as
logic with no function. Every spare instance is named ``spare_<group>_<cell>``, with
groups numbered from 00.

Area budget
~~~~~~~~~~~

Release 2.0 keeps its outline, so the spare cells must fit within the floorplan's
utilization band. The routed layout of release 2.0 fills the core less the keep-out
(3,751,550 um2) to 53.10 %, with 1,075,500 um2 of standard cells and 916,618 um2 of
macros. The spare cells are held below 53.3 % after routing with 0.05 points to spare
for the change in buffering between two layouts of the same RTL, which leaves
5,580 um2 (0.149 points). A group takes 259 um2 with its tie cells and its diode, so
the budget holds 21 groups, and the regular grid below gives 20 (5,189 um2, 0.138
points). The placement script fails if the spare cells exceed the budget. Release 2.2
keeps the 20 groups on its larger cell area, and its floorplan check holds the routed
layout within 0.3 points of 54.0 % (section Size and outline).

Group
~~~~~

.. csv-table::
   :header: "Cell", "Count", "Area (um2)", "Use"
   :widths: 22, 10, 14, 54

   "sg13g2_sdfrbpq_1", "2", "127.0", "register bit, counter bit, state bit; the same cell as every register"
   "sg13g2_mux2_1", "1", "18.1", "the enable of a changed register, since no spare clock gate exists"
   "sg13g2_xor2_1", "2", "29.0", "counter bits, compares"
   "sg13g2_nand2_1", "1", "7.3", "enable and decode terms"
   "sg13g2_nor2_1", "1", "7.3", "enable and decode terms"
   "sg13g2_a21oi_1", "1", "9.1", "and-or terms, set and clear"
   "sg13g2_o21ai_1", "1", "9.1", "or-and terms"
   "sg13g2_inv_1", "2", "10.9", "polarity"
   "sg13g2_tielo", "4", "29.0", "ties the inputs low, eight at most each"
   "sg13g2_tiehi", "1", "7.3", "ties the flops' reset inactive"
   "sg13g2_antennanp", "1", "5.4", "antenna diode for a long net of a change in metal"
   "Group", "17", "259.5", ""

The mix covers each of these small changes within one group:

* one register bit with an enable: a flop and the multiplexer;
* one enable term added to a gate or a load: NAND2 or NOR2, AOI21 or OAI21 and an
  inverter;
* one 2-bit counter with an enable: both flops, both XOR2 (each bit toggles on the
  enable and on the carry), NAND2 and an inverter for the carry.

Release 1.1's change (the stop fields) added 781 cells to release 1.0's routed layout.
By type, after 161 inverters and 84 buffers (the clock leaves and repair among them),
they were 78 scan flops, 108 AOI22, 57 NAND2, 47 XOR2, 39 OAI21, 38 XNOR2, 25 NOR2, 20
AOI21, 20 NOR2B, 18 NAND3 and 73 other gates of 13 types (``scripts/eco_cell_mix.py``
on the two layouts). That change needed 39 groups' flops and 703 gates, 3.5 times the
200 gates of all 20 groups, so it is a change of the base layers, as release 1.1 was.
For every two flops it took about four inverters, three AOI22, two XOR2 or XNOR2 and
ten other gates, where a group has two inverters, one MUX2, two XOR2 and five other
gates. The group's mix is set by the three small changes above rather than by
release 1.1's change. For changes of release 1.1's kind the gates of the groups near
the change run out before their flops, and the AOI22, XNOR2 and NAND3 that it used
most are built from two spare gates each.

Grid and domains
~~~~~~~~~~~~~~~~

The grid has a pitch of 320 um in both directions, starting half a pitch inside the
core's south-west corner, with each point moved to the site and row at or below it. A
group stands at a point where rows run under both of its rows over its whole width
(34.6 um) and where it stands at least 10 um clear of every macro's 20 um halo and of
the keep-out. Of the 35 points, 15 fall on macros, halos or the keep-out, which leaves
20 groups. Each group stands in two abutted rows, the flop, NAND2, NOR2, the
inverters and the multiplexer in the first and the other flop, the XOR2 and the
complex gates in the second, with their tie cells and the diode at the ends.

The spare cells are placed and fixed before global placement. After detailed
placement each spare flop joins the net that feeds its clock's gates and free flops,
and the tree step gives it a leaf of that clock like any free flop, so that it is
timed and balanced, and a later change never has to touch a clock net. The first
flop of each group takes the clock of most of the 16 flops nearest to the group. By
that rule alone the link and sensor clocks, a third of the flops, would win 5 of the
20 groups, and ``clk_rxd``'s flops would lie a median 1,090 um from a spare flop of
their own clock. The second flops therefore go first to the clocks other than
``clk_core``, up to each clock's share of the 40 spare flops and three at least, each
to the group that brings the most of that clock's flops within 400 um of one of its
spare flops. The other second flops follow their group's first. A two-bit counter
therefore fits in one group only where both flops share a clock.

.. csv-table::
   :header: "Clock", "Spare flops", "Groups", "Median distance (um)", "90 % within (um)"
   :widths: 20, 16, 16, 24, 24

   "``clk_core``", "20", "15", "185", "352"
   "``clk_rxd``", "6", "5", "296", "596"
   "``clk_rxu``", "5", "5", "214", "377"
   "``clk_sns``", "5", "3", "422", "722"
   "``clk_tx``", "4", "4", "352", "736"

The table gives the spare flops by clock on the layout of release 2.1, with the
Manhattan distance from the clock's flops to the nearest group that holds a spare flop
of that clock, as the placement step reports it. The grid's coarseness sets these
distances: 15 of its 35 points fall on macros, so a change far from a group needs
wires of several hundred um. The integration notes list every group with its place
and its flops' clocks.

Ties and holds
~~~~~~~~~~~~~~

Each group has its own tie cells: its flops' data, scan data and scan enable and
every gate input are tied low, and the flops' resets are tied high. A spare flop
therefore holds zero from its first clock edge and never changes after it, and its
data path has no timing. No spare output drives a net, and the diode's pin is left
open. The spare flops are scan flops outside the chains, since
a flop in a chain would drive the next one's scan data. A later change that takes a
spare flop either leaves it unscanned or stitches it into its domain's chain in the
same metal change. There is no spare clock gate: a changed register takes its enable
through the multiplexer.

The spare cells and their tie nets are marked ``dont_touch``, so timing repair, buffer
removal, tie sharing and the hold fix leave them as placed. A change in metal may add
no cell, so its antenna repair takes the group's diode or a jump to a higher layer. The tree step lifts the mark
from the spare flops while it connects their clocks. The project's own checks know the
spare cells by name. The placement step's clock check holds every spare flop to a clock.
The gate placement fails on a spare flop behind a gate. The floorplan and scan check
exempts spare flops from the chains but holds every spare cell to its ties, a fixed
place clear of macros and the keep-out, and no driven net, and it reports utilization
with and without the spare cells. The clock report lists the spare flops by clock.

A later fix in metal finds the nearest group of the right clock in the integration
notes' table (or by the names ``spare_NN_*`` in the layout), cuts the inputs that it
needs off the group's tie nets, and wires them and the outputs to the logic. The ECO
notes describe the steps.

Sign-off
~~~~~~~~

Sign-off sees the spare cells only in the layout and the final netlist. ``size``
judges the synthesized netlist, which has none. ``placement`` counts them in the
placed cells and areas. ``structure`` finds no unread input, undriven net or constant
output among them, since their inputs are driven by tie cells and their outputs drive
no net. ``equiv`` and ``rtl`` compare the final netlist's outputs and registers with
the synthesized netlist and the RTL; a spare flop feeds no output and no compared
register, so both prove the design with no setting for them (``equiv`` proved every
point on the first layout with spare cells). ``constrained`` and ``clocks`` see each
spare flop's clock pin on a leaf of its clock and its data pins held by the ties, with
no path to time. ``crossings`` finds no crossing, because a spare flop takes no data
from any domain. The configuration therefore lists nothing for the spare cells.

Open items
----------

These gaps of the design as built, against the protocol models or the requirements,
are known and not yet closed. Each is also stated where it applies.

* Release 1.0 only: the stop fields that the lanes send come from the core and keep
  their values while ``clk_core`` is stopped, with or without ``rst_core_n``. A core stop
  taken while the local stop is in force (a TX FIFO above 80 % at the drain) therefore
  keeps sending ``stop = 1`` with this node's number, and the ring stays stopped until
  the core runs again, although the TX FIFOs drain. Release 1.1 closes this item (Stop
  fields in release 1.1).
* The equivalence of the final netlist with the RTL rests on random simulation for 122
  of 34,273 compare points in release 2.2 (``u_est_sums.column_q`` and others behind
  valid-gated stages), where the proof did not close.
* Release 2.0: power was derived and measured on the sustained workload only. A gated
  group draws clock power only in the cycles in which it loads, so the power at other
  event rates follows the rate more closely than in release 1.x, but it was not
  measured.
* Release 2.2: the routed layout fills 54.05 % of the core less the keep-out on the
  kept outline, 1.0 point above the 53 % for which the outline was derived (Size and
  outline).
* Release 2.2: ages are kept on 16 bits in the core, so an age is true for waits up to
  4.19 ms there (interface, Time and age).
* Release 2.2: the worst setup slack is +0.24 ns, in shift mode, on a path from
  ``por_n`` through the ``clk_tx`` reset tree to the pair lane's read pointer against
  the one-core-period bound of the reset inputs. The ``clk_tx`` reset release spread is
  0.99 ns, against 1.5 ns.
