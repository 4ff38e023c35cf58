Manadora-CEP interface
======================

Manadora-CEP takes scintillation events from the SPAD-array front end on a 64-bit
sensor port, estimates each event's time, energy and centroid, and announces every
event to its downstream neighbour as a coincidence packet. It looks up the coincidence
packets of its upstream neighbours in its own event history, and when one matches it
forms the pair with the other module on the pair channel, which runs the opposite way
round the ring. This document gives everything that can be seen at the ports and the
registers. Internal structure is in the Manadora-CEP specification.

Ports
-----

Every functional input goes straight into a flop and every functional output comes
straight from a flop, with one exception. ``sns_valid`` and ``sns_first`` also pass
through three gates into the ``sns_ready`` flop, because the ready for the next edge
must know whether the coming edge transfers beat 0 or beat 11, so that ready never
falls inside an event. They keep the sensor input budget of 4.5 ns of the 10 ns period.
The reset column gives the value that an output takes while its domain is in reset.
"Edge" is the block edge on which the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning and reset behaviour
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - Core clock, 120 MHz, gated at the chip's root.
   * - ``clk_sns``
     - in
     - 1
     - 
     - north
     - Sensor clock, 100 MHz, from the front-end readout.
   * - ``clk_rxu``
     - in
     - 1
     - 
     - north
     - Clock recovered by the upstream SerDes, 78.125 MHz.
   * - ``clk_rxd``
     - in
     - 1
     - 
     - north
     - Clock recovered by the downstream SerDes, 78.125 MHz.
   * - ``clk_tx``
     - in
     - 1
     - 
     - north
     - SerDes transmit clock for both lanes, 78.125 MHz.
   * - ``por_n``
     - in
     - 1
     - async
     - north
     - Power-on reset, active low. Resets every domain and all state that survives a
       domain reset.
   * - ``rst_core_n``, ``rst_sns_n``, ``rst_rxu_n``, ``rst_rxd_n``, ``rst_tx_n``
     - in
     - 1 each
     - async
     - north
     - Domain resets, active low. Asserted asynchronously, released synchronously
       inside the block. The chip holds each one low while its clock is absent and for
       at least 4 cycles of that clock after it returns.
   * - ``sns_data``
     - in
     - 64
     - ``clk_sns``
     - south
     - Sensor beat.
   * - ``sns_valid``
     - in
     - 1
     - ``clk_sns``
     - south
     - Beat valid.
   * - ``sns_first``
     - in
     - 1
     - ``clk_sns``
     - south
     - High with beat 0 of every event.
   * - ``sns_ready``
     - out
     - 1
     - ``clk_sns``
     - south
     - Beat ready. Low while the sensor domain is in reset, forced low asynchronously.
   * - ``rxu_data``, ``rxu_k``
     - in
     - 32, 4
     - ``clk_rxu``
     - west
     - Word and K flags from the upstream neighbour (coincidence packets, and status
       for the ``txu`` lane).
   * - ``txu_data``, ``txu_k``
     - out
     - 32, 4
     - ``clk_tx``
     - west
     - Word and K flags to the upstream neighbour (pair packets and status). Idle
       (``0xBCBCBCBC``, ``4'b1111``) while ``clk_tx`` is in reset, forced
       asynchronously.
   * - ``rxd_data``, ``rxd_k``
     - in
     - 32, 4
     - ``clk_rxd``
     - east
     - Word and K flags from the downstream neighbour (pair packets, and status for
       the ``txd`` lane).
   * - ``txd_data``, ``txd_k``
     - out
     - 32, 4
     - ``clk_tx``
     - east
     - Word and K flags to the downstream neighbour (coincidence packets and status).
       Idle while ``clk_tx`` is in reset.
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - four-phase
     - north
     - Register request and write enable.
   * - ``cfg_addr``
     - in
     - 16
     - four-phase
     - north
     - Register byte address.
   * - ``cfg_wdata``
     - in
     - 32
     - four-phase
     - north
     - Write data. Bits 31:16 are not read.
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_core``
     - north
     - Register acknowledge. Low while the core is in reset, forced asynchronously.
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_core``
     - north
     - Read data, valid while ``cfg_ack`` is high. Zero after ``por_n``.
   * - ``pm_stop_req``
     - in
     - 1
     - level
     - north
     - Power manager's stop request.
   * - ``pm_stop_ack``
     - out
     - 1
     - ``clk_core``
     - north
     - Block drained. Low while the core is in reset, forced asynchronously.
   * - ``scan_en``
     - in
     - 1
     - shift
     - north
     - Scan shift enable. Holds every SRAM enable low.
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - Test mode. Bypasses the reset synchronizers. Low in functional mode.
   * - ``scan_in``
     - in
     - 8
     - shift
     - north
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - shift
     - north
     - Scan chain outputs. Chains 0 to 3 are on ``clk_core``, chain 4 on ``clk_sns``,
       5 on ``clk_rxu``, 6 on ``clk_rxd`` and 7 on ``clk_tx``.

The parameter ``COUNTS_PER_CYCLE`` (8 to 32, default 8) changes the size of the
estimator and nothing that is visible at the ports.

Sensor port
-----------

A beat is transferred at every rising edge of ``clk_sns`` at which ``sns_valid`` and
``sns_ready`` are both high. An event is exactly 12 beats, and ``sns_first`` is high
with beat 0. The front end may leave gaps between beats. ``sns_ready`` rises only when
acquisition is active and the input buffer has room for a whole event. From the
transfer of beat 0 it stays high until beat 11 is transferred, whatever acquisition
does, so the front end never waits in the middle of an event and only a sensor reset
cuts one. At the edge that transfers beat 11 it falls unless acquisition is active and
the buffer has room for another event. While no event is in progress ``sns_ready`` is
low whenever acquisition is not active (see Acquisition).

Beats 0 to 3 carry the 16 photon stamps, four per beat: stamp *i* is in bits
``16*(i%4)+15 : 16*(i%4)`` of beat ``i/4``. A stamp is 16 bits in 62.5 ps units,
modulo 4.096 us, from the front end's synchronized TDCs. Beats 4 to 11 carry the 64
pixel-group counts, eight per beat: count *g* is in bits ``8*(g%8)+7 : 8*(g%8)`` of
beat ``4+g/8``. Group *g* lies at column ``x = g%8`` and row ``y = g/8`` of an 8 by 8
grid.

An event is accepted, and counted in ``EV_ACCEPTED``, when its beat 11 is transferred.
A beat with ``sns_first`` high that arrives while an event is in progress ends that
event, which is dropped and counted in ``EV_FRAMING``, and starts a new event at beat
0. A beat without ``sns_first`` while no event is in progress is discarded without a
count, so after a sensor reset beats are discarded until one arrives with
``sns_first`` high. The input buffer holds 21 events.

Event estimation
~~~~~~~~~~~~~~~~

The block computes the following from each accepted event. The reference model follows
these rules bit for bit.

#. Corrected stamps: ``c[i] = (stamp[i] - SKEW[i]) mod 2^16`` for *i* = 0 to 15.
#. Offsets: ``d[i] = signed16(c[i] - c[0])``, the difference taken modulo 2^16 and read
   as a two's-complement 16-bit number. The stamps of one event lie within 2 us of each
   other, so the offsets are exact.
#. Reference: ``m = min(d[i])`` over the 16 offsets, and ``e[i] = d[i] - m``, which is
   at least zero.
#. Event time: ``t = (c[0] + m + floor(S / 8)) mod 2^16``, where ``S`` is the sum of
   the eight smallest ``e[i]``. Equal values need no tie rule, because any choice of
   equal values gives the same sum.
#. Bin and fine time: ``bin = t[15:6]`` (4 ns) and ``fine = t[5:0]``.
#. Energy: ``E`` is the sum of the 64 counts (16 bits, at most 16,320).
#. Centroid: ``x = floor(32 * sum(count[g] * (g%8)) / E)`` and
   ``y = floor(32 * sum(count[g] * (g/8)) / E)``, 8 bits each with 3 integer and 5
   fraction bits. ``E = 0`` gives ``x = y = 0``.

Register port
-------------

The register port is a four-phase handshake whose inputs are asynchronous to every
clock of the block.

#. The requester sets ``cfg_addr``, ``cfg_we`` and, for a write, ``cfg_wdata``, and
   then raises ``cfg_req``. It keeps them stable until ``cfg_ack`` rises.
#. The block synchronizes ``cfg_req`` into ``clk_core`` (two flops), performs the
   access, loads ``cfg_rdata``, and raises ``cfg_ack`` one cycle later. ``cfg_ack``
   rises at the fourth or fifth rising edge of ``clk_core`` after ``cfg_req`` rises.
#. The requester lowers ``cfg_req``. The block lowers ``cfg_ack`` at the third or
   fourth rising edge after that. A new request must not start until ``cfg_ack`` is low.

Chip integration bounds ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` to one core period
from ``cfg_req``, and ``cfg_rdata`` to one core period before ``cfg_ack``. A write
takes effect at the access edge, and a read returns the value at that edge.
``cfg_rdata`` holds its value until the next read.

A request must not be started while ``clk_core`` is stopped. One that is started then,
or one that is in progress when the core reset is asserted, waits: ``cfg_ack`` stays
low while the core is in reset, and the request is performed after the core leaves
reset, with ``cfg_ack`` rising at the sixth or seventh rising edge of ``clk_core``
after ``rst_core_n`` rises. A request cut by a core reset is therefore performed a
second time, so a write may take effect twice and a read returns the value at the
second access.

Register map
------------

Addresses are byte addresses of 32-bit registers. An address that is not a multiple of 4
is unmapped. Unmapped addresses read as zero and ignore writes. Every register and
counter is reset by ``por_n`` only, so a domain reset or a clock stop changes no
register. Bits not listed read as zero, and no register uses write data above bit 15.
Counters are 32 bits, read-only, wrapping, and count by one per item.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - 31:0
     - 0x4D430001
     - Read-only identifier.
   * - 0x0004
     - ``CTRL``
     - 0
     - 0
     - ``acq_enable``: acquisition allowed.
   * - 
     - 
     - 1
     - 0
     - ``collection``: this node is the ring's collection node, and its ``txu`` lane
       never holds.
   * - 
     - 
     - 2
     - 0
     - ``index_clear``: writing 1 starts an index sweep. Reads 0. The write is ignored
       unless acquisition is inactive and the input buffer and estimator are empty
       (``INFLIGHT`` bits 10:0 zero).
   * - 0x0008
     - ``NODE``
     - 8:0
     - 0
     - This node's number.
   * - 0x000C
     - ``FOV``
     - 5:0, 13:8
     - 0, 0
     - ``fov_min`` and ``fov_max``, in hops. A received coincidence packet is matched
       when ``fov_min <= d <= fov_max``, where ``d = HOPS - hops_left + 1``.
   * - 0x0010
     - ``HOPS``
     - 5:0
     - 0
     - Hops given to this node's own coincidence packets. 0 sends none. Every node of
       a ring must have the same value.
   * - 0x0014
     - ``WINDOW``
     - 5:0
     - 32
     - Coincidence window, 62.5 ps units. Values above 32 act as 32 (2 ns).
   * - 0x0018
     - ``MATCH_LIMIT``
     - 5:0
     - 54
     - Largest age of a coincidence packet, 64 ns units. Values above 54 act as 54.
   * - 0x001C
     - ``RETENTION``
     - 5:0
     - 54
     - Age at which a local event retires, 64 ns units. Values above 54 act as 54.
   * - 0x0020
     - ``HOLD_TIMEOUT``
     - 5:0
     - 24
     - Age at which a holder that has not been joined sends its own CDP, 64 ns units.
   * - 0x0024
     - ``LINK_ALLOW``
     - 3:0
     - 1
     - Age units added to every packet sent, for the link and the neighbour's receiver.
   * - 0x0028
     - ``HOLD_LAPSE``
     - 7:0
     - 205
     - 64 ns ticks without a good status from a neighbour after which the hold taken
       from it lapses (see Hold rules).
   * - 0x0040 + 4 *i*
     - ``SKEW[i]``
     - 15:0
     - 0
     - Skew of photon channel *i* (0 to 15), 62.5 ps units.

``WINDOW``, ``MATCH_LIMIT`` and ``RETENTION`` read back the value written. Only the
value that acts is limited.

``HOLD_TIMEOUT`` must be smaller than ``RETENTION`` less the largest time that a CDP
takes round the ring, so that a time-out CDP finds the other event still live.
``NODE`` must be written only while acquisition is inactive and both lanes are idle.
Other registers may be written at any time (see Contention).

``NODE`` (used by the ``rxu`` receiver for the ring stop) and ``HOLD_LAPSE`` (used by
both receivers) reach the receivers through a handshake, so a receiver takes each
written value whole, at an edge of its own clock, also while it receives. A receiver
uses the new value from the third rising edge of its clock after the core edge that
follows the write's access edge. A write made while that receiver has not yet taken an
earlier write of either register is passed on once it has, and is in use at most 3
core and 6 receiver cycles after its access edge. While a receive clock is stopped the
value waits, and the receiver takes it at the third edge after the clock returns,
whether or not its reset is asserted.

Event accounting
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Domain
     - Counts
   * - 0x0100
     - ``EV_ACCEPTED``
     - sns
     - Events accepted into the input buffer.
   * - 0x0104
     - ``EV_CUT``
     - sns
     - Events cut by a sensor reset while in progress.
   * - 0x0108
     - ``EV_FRAMING``
     - sns
     - Events ended by an early ``sns_first``.
   * - 0x010C
     - ``EV_SINGLE``
     - core
     - Outcome: retired without a pair.
   * - 0x0110
     - ``EV_SENDER``
     - core
     - Outcome: sender of a CDP.
   * - 0x0114
     - ``EV_JOINED``
     - core
     - Outcome: joined with an incoming CDP into a true pair.
   * - 0x0118
     - ``EV_TIMEOUT``
     - core
     - Outcome: holder timed out.
   * - 0x011C
     - ``EV_DRAINED``
     - core
     - Outcome: closed by a drain while unmatched or holding.
   * - 0x0120
     - ``EV_STALE``
     - core
     - Outcome: retired before its lookup, being at the retention age on reaching the
       history, or being in the input buffer when the core left reset.
   * - 0x0124
     - ``EV_RESET_LOST``
     - core
     - Events discarded by a core reset: in the estimator, live in the history, or
       retired with their outcome not yet counted.
   * - 0x0128
     - ``EV_MULTIPLE``
     - core
     - Later matches of an event already owned. Not an outcome.
   * - 0x012C
     - ``PAIR_FORMED``
     - core
     - True-pair packets built by this node, counted when the packet is committed to
       the pair TX FIFO.

Packet drops
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Domain
     - Counts
   * - 0x0130
     - ``CDP_NO_EVENT``
     - core
     - CDPs addressed here that found no live event with their time.
   * - 0x0134
     - ``CDP_DUPLICATE``
     - core
     - CDPs for an event that has already been joined.
   * - 0x0138
     - ``CO_RETURNED``
     - core
     - Coincidence packets that came back to their source.
   * - 0x013C
     - ``CO_FWD_DROP``
     - core
     - Coincidence packets not forwarded for lack of room or of the write port.
   * - 0x0140
     - ``CO_LOCAL_DROP``
     - core
     - Own coincidence packets not written for lack of room.
   * - 0x0144
     - ``PR_FWD_DROP``
     - core
     - CDPs and true pairs not written for lack of room: forwarded ones, counted when the
       packet has left the ``rxd`` receive FIFO, and during a drain also this node's own,
       counted when their last word is dropped.
   * - 0x0148
     - ``RXU_FLUSH``
     - core
     - Packets flushed from the ``rxu`` receive FIFO at a core restart or resume, and
       coincidence packets taken from it for forwarding that a core reset discarded
       before their commit to the coincidence TX FIFO.
   * - 0x014C
     - ``RXD_FLUSH``
     - core
     - Packets flushed from the ``rxd`` receive FIFO at a core restart or resume, and
       CDPs addressed here taken from it that a core reset discarded before their
       outcome was counted, a true pair not yet committed included.
   * - 0x0150
     - ``TXD_EXPIRED``
     - tx
     - Coincidence packets dropped at the ``txd`` head for age above ``MATCH_LIMIT``.
   * - 0x0154
     - ``TXU_EXPIRED``
     - tx
     - CDPs dropped at the ``txu`` head for age above ``RETENTION``.
   * - 0x0158
     - ``TXD_RESET_DROP``
     - tx
     - Coincidence packets in the FIFO when a ``clk_tx`` reset ended.
   * - 0x015C
     - ``TXU_RESET_DROP``
     - tx
     - CDPs in the FIFO when a ``clk_tx`` reset ended.
   * - 0x0160
     - ``RXU_CRC_ERR``
     - rxu
     - Packets with a bad CRC, status packets included.
   * - 0x0164
     - ``RXU_FRAME_ERR``
     - rxu
     - Alignment errors, unknown packet types and packets cut by a K character.
   * - 0x0168
     - ``RXU_OVERFLOW``
     - rxu
     - Packets lost because the receive FIFO was full.
   * - 0x016C
     - ``RXU_RESET_DROP``
     - rxu
     - Packet starts received while in reset, and a packet cut by the reset.
   * - 0x0170 to 0x017C
     - ``RXD_CRC_ERR``, ``RXD_FRAME_ERR``, ``RXD_OVERFLOW``, ``RXD_RESET_DROP``
     - rxd
     - As the four above, for the ``rxd`` receiver.

Performance
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Domain
     - Counts
   * - 0x0180
     - ``LOOKUPS``
     - core
     - Coincidence packets looked up. The lookup of a packet that is also forwarded is
       counted with ``CO_FWD`` or ``CO_FWD_DROP`` for that packet.
   * - 0x0184
     - ``MATCHES``
     - core
     - First matches that started a role.
   * - 0x0188
     - ``MATCH_BUSY``
     - core
     - First matches and CDP joins not taken because the pair unit had no room. The
       event keeps its state.
   * - 0x018C
     - ``CDP_SENT``
     - core
     - CDPs built by this node (sender and time-out), counted when the packet is
       committed to the pair TX FIFO.
   * - 0x0190
     - ``CDP_CROSSED``
     - core
     - CDPs dropped by the crossing rule. These are not losses.
   * - 0x0194
     - ``BIN_REPLACED``
     - core
     - Insertions that replaced a valid bin word.
   * - 0x0198
     - ``CO_LOCAL_SENT``
     - core
     - Own coincidence packets written, counted when the packet is committed to the
       coincidence TX FIFO.
   * - 0x019C
     - ``CO_FWD``
     - core
     - Coincidence packets forwarded, counted when the packet is committed to the
       coincidence TX FIFO.
   * - 0x01A0
     - ``PR_FWD``
     - core
     - CDPs and true pairs forwarded, counted when the whole packet is committed to
       the pair TX FIFO.
   * - 0x01A4, 0x01A8
     - ``TXD_STATUS``, ``TXU_STATUS``
     - tx
     - Status packets sent per lane, each counted once its first word has been on the
       pins for its whole ``clk_tx`` cycle before any reset (release 1.0 counts one that
       a reset cuts before that).
   * - 0x01AC, 0x01B0
     - ``TXD_HOLD_TICKS``, ``TXU_HOLD_TICKS``
     - tx
     - 64 ns ticks of the ``clk_tx`` time base with the lane's hold in force,
       whether or not data was waiting.
   * - 0x01B4
     - ``TXD_RESENT``
     - tx
     - Always 0. A coincidence packet cut by a ``clk_tx`` reset is dropped
       with the others in the FIFO (``TXD_RESET_DROP``).
   * - 0x01B8
     - ``TXU_RESENT``
     - tx
     - True pairs sent again whole after a ``clk_tx`` reset whose first word had
       gone out before the reset. A word has gone out only if it was on the pins
       for its whole ``clk_tx`` cycle before the reset was asserted.
   * - 0x01BC
     - ``STOP_TICKS``
     - core
     - 64 ns ticks of the core time base with a local or relayed stop in force,
       whether or not ``CTRL.acq_enable`` is set.

A counter of another domain is kept there as a Gray count of 8 to 13 bits and
accumulated into its 32-bit register in ``clk_core``, so its register trails the event
by at most 4 core cycles and holds while that domain's clock is stopped. Such a count
steps at most once per cycle of its clock, and an event that adds more in one cycle (a
receiver reset that drops several packets, or a re-alignment that follows errors in the
same received word) is counted over the following cycles. While ``clk_core`` is stopped
the other domains go on counting, and the register catches up when the clock returns.
No count is lost over a core stop of up to 52.3 us. A longer stop can lose a multiple
of 8,192 in a receive counter (which steps at most once per 12.8 ns), of 4,096 in
``TX*_STATUS`` and of 2,048 in ``TX*_HOLD_TICKS`` and ``TXU_RESENT``. The other
counters cannot lose counts in a core stop.

State
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x01C0
     - ``STATUS``
     - 0
     - ``acq_active``: acquisition active (see Acquisition).
   * - 
     - 
     - 1
     - ``local_stop``: this node's own stop is in force.
   * - 
     - 
     - 2
     - ``ring_stop``: a relayed stop is in force.
   * - 
     - 
     - 3
     - ``index_dirty``.
   * - 
     - 
     - 4
     - ``sweeping``: an index sweep is running.
   * - 
     - 
     - 5
     - ``draining``.
   * - 
     - 
     - 6
     - ``drained``: the value driven on ``pm_stop_ack``.
   * - 
     - 
     - 7, 8
     - ``txd_hold``, ``txu_hold``: the hold flag that each lane obeys.
   * - 
     - 
     - 24:16
     - ``stop_node``: origin of the relayed stop in force, 0 while none is.
   * - 0x01C4
     - ``INFLIGHT``
     - 4:0
     - Events in the input buffer (accepted, not yet read).
   * - 
     - 
     - 10:8
     - Events in the estimator.
   * - 
     - 
     - 25:16
     - Events in the history whose outcome is not yet counted: live events, and retired
       events whose records the pair unit has not yet handled.
   * - 0x01C8
     - ``FILLS``
     - 9:0
     - Coincidence TX FIFO fill in words.
   * - 
     - 
     - 24:16
     - Pair TX FIFO fill in words.
   * - 0x01CC
     - ``HOLDERS``
     - 9:0
     - History entries in the holder role not yet joined or timed out.

Ring links
----------

Both link ports carry one 32-bit word per cycle of their clock, with one K flag per
byte (``k[3]`` belongs to bits 31:24). 8b/10b coding is done in the SerDes. Between
packets the lane sends idle words, ``0xBCBCBCBC`` with ``k = 4'b1111`` (K28.5 commas).
A packet starts with a word whose top byte is a K character that names its type, with
``k = 4'b1000``. Its later words have ``k = 4'b0000`` and follow on consecutive cycles.
Coincidence and status packets travel downstream (``txd`` to the neighbour's ``rxu``).
CDPs, true pairs and status packets travel upstream (``txu`` to the neighbour's
``rxd``).

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Type
     - K character
     - Words
     - Lanes
   * - Coincidence
     - K28.0, 0x1C
     - 2
     - ``txd``, ``rxu``
   * - Status
     - K28.2, 0x5C
     - 2
     - both
   * - CDP
     - K28.3, 0x7C
     - 4
     - ``txu``, ``rxd``
   * - True pair
     - K28.4, 0x9C
     - 6
     - ``txu``, ``rxd``

Packet formats
~~~~~~~~~~~~~~

Fields are listed from bit 31 down. Node numbers are 9 bits, hops and ages 6 bits,
times 16 bits in 62.5 ps units, energies 16 bits and centroid coordinates 8 bits.
Unused bits are sent as zero and ignored on receipt, so a forwarded packet leaves with
them zero whatever it carried.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Packet
     - Word
     - Fields
   * - Coincidence
     - W0
     - ``K28.0[31:24]``, ``node[23:15]``, ``hops_left[14:9]``, ``age[8:3]``, ``0[2:0]``
   * - 
     - W1
     - ``time[31:16]``, ``crc[15:0]``
   * - Status
     - W0
     - ``K28.2[31:24]``, ``fill[23:14]``, ``hold[13]``, ``stop[12]``,
       ``stop_node[11:3]``, ``0[2:0]``
   * - 
     - W1
     - ``stop_hops[31:26]``, ``0[25:16]``, ``crc[15:0]``
   * - CDP
     - W0
     - ``K28.3[31:24]``, ``dst_node[23:15]``, ``src_node[14:6]``, ``age[5:0]``
   * - 
     - W1
     - ``dst_time[31:16]``, ``src_time[15:0]``
   * - 
     - W2
     - ``src_energy[31:16]``, ``src_x[15:8]``, ``src_y[7:0]``
   * - 
     - W3
     - ``0[31:16]``, ``crc[15:0]``
   * - True pair
     - W0
     - ``K28.4[31:24]``, ``node_a[23:15]``, ``node_b[14:6]``, ``age[5:0]``
   * - 
     - W1
     - ``time_a[31:16]``, ``time_b[15:0]``
   * - 
     - W2
     - ``energy_a[31:16]``, ``x_a[15:8]``, ``y_a[7:0]``
   * - 
     - W3
     - ``energy_b[31:16]``, ``x_b[15:8]``, ``y_b[7:0]``
   * - 
     - W4
     - ``0[31:0]``
   * - 
     - W5
     - ``0[31:16]``, ``crc[15:0]``

In a true pair, *a* is the node that joined the CDP and *b* is the CDP's source. Its
age is the larger of the two events' ages and is advisory, since no rule depends on it.

CRC
~~~

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no reflection
and no final XOR. It covers every payload bit of the packet, most significant bit first,
in this order: bits 23:0 of W0, every whole word between W0 and the last word, and bits
31:16 of the last word. The result goes in bits 15:0 of the last word. The K character
is not covered. The check value of the ASCII string "123456789" is 0x29B1. For
example, a coincidence packet from node 5 with 4 hops left, age 3 and time 0x1234 is
``W0 = 0x1C028818`` and ``W1 = 0x1234F470``.

Receiving
~~~~~~~~~

The SerDes delivers byte-aligned words whose byte lanes may be rotated. After its
reset the receiver waits for the first packet-start K character, which is a byte with
its K flag set and a value other than 0xBC. The byte lane in which it appears becomes
the top lane: each aligned word is that byte and the bytes below it in the same received
word, followed by the bytes above it in the next received word. A packet-start K that
later appears in another lane re-aligns the receiver, drops the packet in progress and
counts one frame error, and the packet that it starts is received. The first alignment
after a reset counts none. Every byte before the new start K is still judged in the old
lane for the errors below, so an error in the last word before a re-alignment, or in a
word that the new start K cuts short, counts besides the re-alignment. The K flag of the
new start belongs to the new packet and is no error of the word that it cuts. A packet
that starts before the new start K is dropped by the re-alignment, and its room is not
judged.

A packet is written into the receive FIFO only when it is complete and its CRC is good,
and status packets are taken by the receiver and never written. A packet is committed,
and can be read by the core from then on, at the first rising edge after the edge that
samples its last word, or at the second when its start K arrived in the top byte lane.
A status packet is taken at the same edge. These are errors, after which the receiver
waits for the next packet start:

* bad CRC, status packets included (one ``*_CRC_ERR``);
* a start K that names no known type or whose word carries another K flag (one
  ``*_FRAME_ERR``);
* any K flag inside a packet (one ``*_FRAME_ERR``);
* a start K inside a packet, which ends that packet with one ``*_FRAME_ERR`` and
  starts a new one (a second ``*_FRAME_ERR`` if the new start is itself bad);
* a re-alignment (one ``*_FRAME_ERR``);
* no room in the receive FIFO for the whole packet, judged at its start word (one
  ``*_OVERFLOW``, and the whole packet is dropped).

The receive FIFO holds 32 words. The link cannot be held off, so the core drains it
faster than the link fills it, except during a drain and a core stop, when it
overflows and counts.

Transmitting
~~~~~~~~~~~~

Each lane sends the packets of its TX FIFO in order, each on consecutive cycles, and
idles in between. At every packet boundary a status packet, when one is due, goes first.
A lane builds the age field as it sends: the age written into the FIFO plus the packet's
residence in the FIFO plus ``LINK_ALLOW``, saturating at 63. The residence is counted in
ticks of the ``clk_tx`` time base from the packet's write into the FIFO to its sending,
also for a true pair sent again after a ``clk_tx`` reset, so it leaves out any time for
which ``clk_tx`` was stopped. The coincidence lane drops and counts a packet whose age
so built exceeds ``MATCH_LIMIT``, and the pair lane a CDP whose age exceeds
``RETENTION``. These checks are made at the head of the FIFO, also while the lane is
held, so a held lane keeps dropping expired packets. A packet leaves the FIFO, sent or
dropped, at the third rising edge of ``clk_tx`` after its last word was driven or it was
dropped, and the drop is counted then.

Flow control
------------

The two channels are flow-controlled as separate networks. Each lane obeys a hold flag
taken from the status packets received from its own neighbour, and the node's own
acquisition follows a ring stop.

Status packets
~~~~~~~~~~~~~~

Both lanes send status packets. The status sent on ``txu`` carries in ``fill`` the fill
in words of this node's coincidence TX FIFO, which the upstream neighbour's ``txd``
feeds. The status sent on ``txd`` carries the fill of this node's pair TX FIFO, which
the downstream neighbour's ``txu`` feeds. ``hold`` is 1 while that fill is at or above
80 % of its FIFO, which is 410 of 512 words for the coincidence FIFO and 205 of 256 for
the pair FIFO. The thresholds are judged on the core's count of the fill (words
committed by the core less words whose sending the core has seen), which is never below
the true fill. ``fill`` is the lane's own count, the words whose commit it has seen less
the packets that have left, taken 2 ``clk_tx`` cycles before the status packet's first
word is driven. As that word is driven, at the nominal clock rates, it is at most 14
words of the pair FIFO, or 10 of the coincidence FIFO, below the true fill (the words of
one packet that the core has committed and not yet passed on, which it does at one word
per cycle, and the words passed on in the last 8 core cycles), and at most 10 or 4 words
above it (packets that left the FIFO at the last two edges). A lane also takes a FIFO
whose ``fill`` is at or below 10 % as below 80 %, which matters only while ``clk_core``
is stopped.

A lane sends a status packet:

* when 248 words have gone out since the start of its last status packet, at the next
  packet boundary, so that the starts of two status packets are never more than 256
  words apart;
* on both lanes, at the next packet boundary of each, after either fill crosses one of
  the four thresholds in either direction, the thresholds being 410 and 51 words for
  the coincidence FIFO and 205 and 25 words for the pair FIFO (80 % and 10 %);
* on both lanes, at the next packet boundary of each, after the node's stop fields
  change;
* as the first packet after a ``clk_tx`` reset.

The lanes take new stop fields only while neither of them is sending a status packet,
so the words of one status packet never mix two settings.

Hold rules
~~~~~~~~~~

The ``txd`` lane holds data packets while the last good status received on ``rxd`` had
``hold = 1``. The ``txu`` lane holds data packets while the last good status received on
``rxu`` had ``hold = 1``, except at the collection node. The flag is cleared at once,
without a clock, when the reset of the receiver that supplies it is asserted. A
neighbour that is removed therefore holds nothing, because its lane loses lock and the
chip holds that receiver's reset low. A hold also lapses when no good status has
arrived from that neighbour for ``HOLD_LAPSE`` ticks of 64 ns. It falls between
``HOLD_LAPSE - 1`` and ``HOLD_LAPSE`` ticks after the last good status, and every good
status starts the time again. The reset value of 205 ticks (13.12 us) is four periods of
256 words, as for the relayed stop, so a neighbour whose link stays locked but that
sends no status, such as one whose transmitter is held in reset, cannot hold a lane for
ever. ``HOLD_LAPSE`` must be larger than 52, because a running neighbour's status packets
start up to 256 words (51.2 ticks) apart. A held lane still sends status
packets and idles and still drops expired packets from its head. The hold takes effect
at a packet boundary and never cuts a packet.

Collection node
~~~~~~~~~~~~~~~

The collection node (``CTRL.collection = 1``) is where the pair channel leaves the
ring: its ``txu`` lane feeds the scanner's acquisition link, which takes the true pairs
and never reports a hold. Its ``txu`` lane therefore ignores the hold flag. In every
other respect it behaves as any node, and every node forwards CDPs and true pairs that
are not addressed to it. ``CTRL.collection`` may be written at any time. The lane
takes the new value within 5 core and 8 ``clk_tx`` cycles of the write's access edge
and acts on it at its next packet boundary. ``STATUS.txu_hold`` and ``TXU_HOLD_TICKS``
follow the hold that the lane obeys.

Ring stop
~~~~~~~~~

A node raises a local stop when its largest fill reaches 80 %, counting the
coincidence TX FIFO (410 words), the pair TX FIFO (205 words) and the holder entries
(``HOLDERS``, 410 of 512). It clears the local stop when all three are below 10 %
(at most 51, 25 and 51). Stops are soft state carried in the stop fields of every
status packet that the node sends:

* with a local stop in force, ``stop = 1``, ``stop_node = NODE`` and ``stop_hops = 63``;
* otherwise, with a relayed stop in force, ``stop = 1``, its ``stop_node``, and its
  ``stop_hops`` less one;
* otherwise ``stop = 0`` and the other stop fields zero.

A node takes stops only from status received on ``rxu``, so stops are relayed
downstream round the ring. A good status with ``stop = 1``, ``stop_hops`` above zero
and ``stop_node`` other than ``NODE`` sets or refreshes the relayed stop with those
fields. A good status with ``stop = 0`` clears it. The relayed stop lapses when no
status that sets or refreshes it has arrived for 205 ticks of 64 ns (13.12 us, four
periods of 256 words at 12.8 ns), so a removed module cannot leave the ring stopped.

From release 1.1 the transmit lanes apply this rule themselves, so it holds whether
``clk_core`` runs, is stopped or is in reset:

* A stop received on ``rxu`` is relayed, cleared and lapsed by the rule in every state
  of the core.
* While ``clk_core`` is stopped or ``rst_core_n`` is asserted, the local stop stays in
  force only as long as either TX FIFO holds more than 10 % (51 words of the
  coincidence FIFO, 25 of the pair FIFO), since the holders are empty after a drain
  and lost in a reset. It is never raised then, because nothing is written to the TX
  FIFOs.
* A core reset keeps a local stop that was in force while either TX FIFO holds more
  than 10 %, and the usual hysteresis applies once the core is out of reset.
* A ``clk_tx`` reset keeps a relayed stop in force without its refreshes. The status
  packets after the reset carry ``stop = 1``, its ``stop_node`` and ``stop_hops = 0``,
  and ``STATUS.ring_stop``, acquisition and ``STOP_TICKS`` follow it, until the first
  status received on ``rxu`` after the reset is taken or the stop lapses, at most 205
  ticks after its last refresh. Such fields set, refresh and clear nothing at the
  receiver, so the downstream nodes keep their own relayed stop and lapse it by their
  own count. A status received while ``clk_tx`` was stopped or in reset is never
  taken, and neither is one that the reset catches before the lanes have taken it.
  This needs ``rst_tx_n`` low for at least 4 ``clk_rxu`` and 1 ``clk_tx`` cycles with
  ``clk_tx`` running (about 64 ns); after a shorter reset a status received in the 4
  ``clk_rxu`` cycles before it may be taken.
* A status received on ``rxu`` before a loss of lock is never taken after the lock
  returns, also one that the lanes had not yet taken when the lock was lost.
* Only a status that sets, refreshes or clears by the rule is passed on to the lanes,
  so a later status that the rule ignores (``stop_hops = 0`` or the node's own number)
  never takes the place of one that is still on its way.

Acquisition follows the relayed stop that the lanes hold, and ``STATUS.ring_stop`` and
``STATUS.stop_node`` show it, the flag and its node together, in every state of the
core and of ``clk_tx``. A core reset or clock stop does not clear them. The stop fields
that a status packet carries, acquisition and ``STATUS`` may trail the rule by the
crossing latencies that the specification states (section "Stop fields in release
1.1"), and by nothing more.

Release 1.0 takes the stop fields from the core, so they keep their values while
``clk_core`` is stopped and are not relayed then, and a core reset clears the local
stop at any fill.

Acquisition
~~~~~~~~~~~

Acquisition is active when ``CTRL.acq_enable`` is 1, no local or relayed stop is in
force, no drain is requested, no index sweep is running, and the core is out of reset.
While it is inactive ``sns_ready`` is low, after the event in progress if there is
one. A change takes effect at ``sns_ready`` within 5 ``clk_sns`` cycles plus 2 core
cycles.

Time and age
------------

The 16-bit event time repeats every 4.096 us, so every event and packet also carries an
age in 64 ns units, saturating at 63, counted from the event's arrival at its own sensor
port, which is the first cycle in which its beat 0 is offered (``sns_valid`` and
``sns_first`` high), whether or not ``sns_ready`` is high. The front-end latency is the
same in every module, so ages of different modules compare.

The core keeps a time base that adds 25 per cycle modulo 192 and ticks when it wraps,
exactly every 64 ns. ``clk_tx`` keeps one that ticks every 5 cycles. Both are reset by
``por_n`` only. An event's age is the sum of three parts: its wait in the sensor domain
from the first offer of beat 0 to the transfer of beat 11, its wait in the input buffer
measured in the core from the moment the core sees it published, and its time in the
core. A CDP or true pair built by this node follows the core time base until its first
word is written into the pair TX FIFO. The core keeps every event's age on 16 bits, so
the age of such a packet is true however long its event's records wait in the core, up
to 4.19 ms. A packet's age grows at each lane by its
residence in the TX FIFO and by ``LINK_ALLOW``. The lane measures the residence in
64 ns ticks, and a residence of 64 ticks or more gives age 63, however long the packet
waited. A CDP that has waited that long in the pair TX FIFO, for example behind true
pairs on a held lane, is therefore dropped and counted in ``TXU_EXPIRED``. A packet's
wait in a receive FIFO is not counted, because the core reads the receive FIFOs faster
than the links fill them, also during an index sweep and while the pair unit is full, so
that outside a drain no packet waits there for more than a few cycles. The core can read
a packet from the edge that commits it, whatever the receive clock does after that edge.
Waits that cannot be measured are handled by discarding: events in the input buffer
when the core leaves reset count as ``EV_STALE``, packets in the receive FIFOs when the
core restarts or resumes are flushed, a packet that a receiver would commit at or after
the first edge after its reset pin falls is dropped (see Resets), and coincidence packets
and CDPs in the TX FIFOs when a ``clk_tx`` reset ends are dropped. An event whose beat
11 is transferred at the last rising edge of ``clk_sns`` before ``rst_sns_n`` is
asserted is accepted, and its sensor wait is taken as 63. It therefore reaches the
history at the retention age and ends as ``EV_STALE``. The block writes such an event
into the input buffer only at the next edge, which a stop of ``clk_sns`` under the reset
can delay without limit. Every other accepted event reaches the core with its waits
measured, whatever the sensor clock does after its beat 11.

Each part is counted in whole ticks of its own time base, and a count over an interval
lies within one tick of it either way. No count takes in up to one ``clk_sns`` cycle at
the port, the cycles from the transfer of beat 11 to the core's record of the published
event (1 ``clk_sns`` and 2 core cycles to 2 and 4), from the build of a packet to its
write into the TX FIFO (up to 3 core cycles), or from the lane's choice to the pins (up
to 2 ``clk_tx`` cycles). The residence starts 1 to 4 core cycles before the write,
because the lane's stamp is the core's synchronized copy of the ``clk_tx`` time base. At
the nominal clock rates the age of a coincidence packet or CDP built by this node, as
sent, less ``LINK_ALLOW`` and below 63, therefore lies at most 4.65 ticks below and at
most 3.10 ticks above the time from the first offer of beat 0 to the packet's first word
on the pins, in 64 ns ticks. A true pair carries the larger of its own event's age,
counted in the same way, and the age with which its CDP arrived.

``MATCH_LIMIT`` and ``RETENTION`` are at most 54 units (3.456 us), so two times that
are compared are never more than 3.5 us apart and the 16-bit time never aliases.

Matching and pairs
------------------

Own events
~~~~~~~~~~

An estimated event whose age has reached ``RETENTION`` is not inserted and counts as
``EV_STALE``. Every other event is inserted into the history and its time bin, and if
``HOPS`` is not zero, a coincidence packet with ``hops_left = HOPS``, this node's
number, its time and its age is written for ``txd``. A live event retires when its age
reaches ``RETENTION``, whatever the lanes and the pair unit are doing, and from then on no
lookup or CDP finds it. The bin index holds one event per 4 ns bin, so an insertion
replaces the bin's earlier event, which can no longer be matched (``BIN_REPLACED``)
but retires and counts normally.

Lookup
~~~~~~

Packets of other types than coincidence that arrive on ``rxu`` are passed over whole
without a count. A coincidence packet from ``rxu`` is handled as follows:

#. A packet whose ``node`` is ``NODE`` has come round the ring. It is neither matched
   nor forwarded and counts as ``CO_RETURNED``.
#. A packet with ``hops_left`` above 1 is forwarded on ``txd`` with ``hops_left`` less
   one, its age unchanged. Forwarding never depends on the match.
#. A packet is looked up when ``fov_min <= HOPS - hops_left + 1 <= fov_max``.
#. The lookup reads the two bins that hold ``time - 32`` and ``time + 32`` (modulo
   2^16), one even and one odd. A bin's event is a candidate when
   ``|signed16(t_own - time)| <= WINDOW``.
#. Of two candidates the nearer is taken, and of two equally near, the earlier.
#. The first match of an event owns it and starts its role. A later match of an owned
   event counts as ``EV_MULTIPLE`` and starts nothing.

The lookup makes no age check. The lane that sent the packet has dropped it if its age,
with ``LINK_ALLOW`` included, exceeded ``MATCH_LIMIT``, and its wait in the receive
FIFO is not counted (see Time and age).

A coincidence packet is committed at the ``clk_rxu`` edge after the edge that samples
its last word, or at the second when its start K arrived in the top byte lane (see
Receiving). When its receive FIFO holds no earlier packet, no CDP addressed here is
taken ahead of it (see Contention), and no drain or index sweep runs, its two bins are
read at the 5th or 6th rising edge of ``clk_core`` after the commit edge, and its tag,
which owns the event at a first match and passes the record to the pair unit, lands 3
core cycles later, at the 8th or 9th. The later edges apply when the commit edge comes
too close before a core edge for the synchronizer to take it. The Contention rows count
from these two edges.

Roles
~~~~~

On the first match, this node's event is the sender when it is the earlier of the two,
that is when ``signed16(t_own - time) < 0``, or when the times are equal and ``NODE``
is lower than the packet's ``node``. Otherwise it is the holder.

* The sender sends a CDP on ``txu`` with ``dst_node`` and ``dst_time`` from the packet
  and its own number, time, energy, centroid and age.
* The holder parks its event. When the event's age reaches ``HOLD_TIMEOUT`` without a
  join, the holder sends a CDP of its own to the packet's source, built in the same
  way, and becomes timed out.

The time-out is decided once, as at the moment the event's age reaches ``HOLD_TIMEOUT``.
Matches and joins count at the age at which their lookup finds the event, however long
the pair unit takes to handle them. A holder whose first match comes at or after that
age never times out and sends no CDP of its own. Unless a CDP joins it, it closes as
holder timed out (``EV_TIMEOUT``), or as closed by drain in a drain. Outside a drain, a
holder matched before that age and not joined by then always sends its time-out CDP.
A write of ``HOLD_TIMEOUT`` applies to every holder that has not yet timed out. One
whose age has already passed the new value times out at once, when the history has
passed the older events, if its first match came before the new value, and otherwise
never times out.

Joining a CDP
~~~~~~~~~~~~~

A CDP received on ``rxd`` with ``dst_node`` other than ``NODE`` is forwarded on ``txu``,
and so is every true pair. Packets of other types that arrive on ``rxd`` are dropped
without a count. A CDP addressed to this node is looked up by ``dst_time`` through the
bin index and must find a live event whose time equals ``dst_time`` exactly, or it
counts as ``CDP_NO_EVENT``. The event's state then decides, by the first row that
applies:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State of the event
     - Result of the CDP
   * - Already joined
     - Dropped, counted in ``CDP_DUPLICATE``.
   * - No role (unowned), CDP from any node
     - Joined: a true pair is sent on ``txu`` and the event becomes joined.
   * - Holder, CDP from its partner (the node and event time that made it holder)
     - Joined, as above.
   * - Sender or timed out, CDP from its partner, own event earlier than the CDP's
       source event (lower node on equal times)
     - Joined, as above. The event keeps its role.
   * - Sender or timed out, CDP from its partner, own event later
     - Dropped by the crossing rule, counted only in ``CDP_CROSSED``.
   * - Sender, holder or timed out, CDP from another node or event
     - Dropped, counted only in ``CDP_CROSSED``.

A CDP that joins an unowned event makes it owned, so later coincidence matches of it
count as multiples. An event with a role joins only its partner's CDP. Without that
rule a node whose match came second (counted as a multiple at the owner) could send a
CDP of its own and pair the event a second time. An event with no role joins any CDP
addressed to it, so a pair seen by one side only is still formed. The crossing rule
makes a pair form exactly once when a time-out CDP crosses the sender's CDP: the
holder's later event refuses the sender's CDP, and the sender's earlier event accepts
the holder's.

Outcomes
~~~~~~~~

Every accepted event ends in exactly one outcome, counted when its history entry
closes (retirement, drain or core reset) or when it is found stale. The outcome of a
retired event is counted when the pair unit has handled the event's earlier records, so
it can trail the retirement while the pair unit waits for room in the pair TX FIFO.
Until then the event counts in ``INFLIGHT[25:16]``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Outcome
     - Counter
     - State at close
   * - single
     - ``EV_SINGLE``
     - Retired unowned and not joined.
   * - sender
     - ``EV_SENDER``
     - Sender, whether joined or not.
   * - holder joined
     - ``EV_JOINED``
     - Joined while unowned or holder.
   * - holder timed out
     - ``EV_TIMEOUT``
     - Timed out, whether joined or not, or retired still holding.
   * - closed by drain
     - ``EV_DRAINED``
     - Closed by a drain while unowned or holding.
   * - retired before its lookup
     - ``EV_STALE``
     - Never inserted (see Own events and Time and age).

Events discarded by a core reset are counted in ``EV_RESET_LOST``, those that had
retired but whose outcome was not yet counted included. At any quiescent moment, after
any reset, the testbench can check::

    EV_ACCEPTED = EV_SINGLE + EV_SENDER + EV_JOINED + EV_TIMEOUT + EV_DRAINED
                + EV_STALE + EV_RESET_LOST + INFLIGHT[4:0] + INFLIGHT[10:8]
                + INFLIGHT[25:16]

and, counting beat-0 transfers at the port as events offered,
``offered = EV_ACCEPTED + EV_CUT + EV_FRAMING`` plus one if an event is in progress.
Quiescent means that acquisition has been inactive for longer than the retention age
plus 64 core cycles and no packet has arrived in that time, or that ``pm_stop_ack`` is
high. ``INFLIGHT[4:0]`` and ``INFLIGHT[10:8]`` are then zero, and so is
``INFLIGHT[25:16]`` unless the pair unit waits for room in the pair TX FIFO. While
``pm_stop_ack`` is high every ``INFLIGHT`` field is zero. Registers are read one at a
time, so at other moments the equation holds only within the events that move during
the reads.

Resets
------

Each domain asserts its reset asynchronously and releases it at the second rising edge
of its own clock after the reset pin rises. A domain reset clears that domain's control
state and the work in progress, and nothing else. The pointers of every crossing and
their synchronized copies, the registers, the counters, both time bases and the
index-dirty flag are reset by ``por_n`` alone. Whatever a reset discards is counted by
kind at the first edge of its clock at which the reset is in effect.

.. list-table::
   :header-rows: 1
   :widths: 11 33 26 30

   * - Reset
     - Clears and counts
     - Survives
     - First cycle after the reset ends
   * - ``rst_sns_n``
     - The event in progress (``EV_CUT``). ``sns_ready`` is low at once.
     - Every accepted event in the input buffer, which the core still reads.
     - A beat is not taken. ``sns_ready`` is high from the third rising edge after
       ``rst_sns_n`` rises, given active acquisition and a free slot, so the first beat
       transfers at the fourth. Beats are discarded until ``sns_first``.
   * - ``rst_rxu_n``, ``rst_rxd_n``
     - The packet being received and the alignment. ``RX*_RESET_DROP`` counts the
       packet in progress, a packet or status packet whose commit or taking (see
       Receiving) would fall at or after the first rising edge after the pin falls, a
       packet start seen but not yet taken, and every packet start that arrives while
       in reset. That edge can follow a clock stop of any length. The hold flag that
       the receiver supplies falls at once. The receiver takes the reset at the second
       rising edge after the pin falls.
     - Complete packets already in its receive FIFO.
     - The first word that can be received is the one sampled at the second rising
       edge after the reset rises, and earlier words are dropped. The first
       packet-start K from then on sets the alignment and is received.
   * - ``rst_tx_n``
     - The packet being sent, and one whose last word was on the pins when the reset
       was asserted, stay in the FIFO. Both outputs idle at once.
     - Both TX FIFOs. Packets committed by the core stay. The local stop. From
       release 1.1 a relayed stop, kept in force without its refreshes until the
       first status taken after the reset or its lapse (see Ring stop).
     - Idle is sent until the third rising edge, then a status packet on each lane.
       Coincidence packets and CDPs that were in the FIFOs at that edge, as published
       to the lane, are dropped (``TX*_RESET_DROP``), and so is one of which only
       some words were published then. Each lane drops them at about one packet per
       5 ``clk_tx`` cycles, so a full coincidence TX FIFO (256 packets) takes about
       16.4 us, with the local stop in force until the fills are below 10 %. True
       pairs are sent, a cut one again whole (``TXU_RESENT``).
   * - ``rst_core_n``
     - Events in the estimator, live in the history or retired with their outcome not
       yet counted (``EV_RESET_LOST``), lookups, the pair unit and every packet not yet
       committed to a TX FIFO. A forwarded coincidence packet that had been taken from
       ``rxu`` and not yet committed counts in ``RXU_FLUSH``, and its lookup is not
       counted. A CDP addressed to this node that had been taken from ``rxd`` and whose
       outcome was not yet counted counts in ``RXD_FLUSH``, and so does one whose true
       pair was not yet committed. An own coincidence packet or CDP not yet committed
       counts in no packet counter, and its event, live in the history, counts in
       ``EV_RESET_LOST``. ``cfg_ack`` and ``pm_stop_ack`` are low at once and
       acquisition becomes inactive. The lanes take both TX FIFO fills as below
       10 % at once, so status packets carry ``hold = 0`` until the core is out of
       reset. From release 1.1 the local stop is kept while either TX FIFO holds more
       than 10 % (see Ring stop); release 1.0 clears it.
     - Registers and counters, the input buffer, both receive and TX FIFOs, the
       index-dirty flag.
     - A pending register request is served (see Register port). Events in the input
       buffer count as ``EV_STALE``. Packets in both receive FIFOs are flushed
       (``RX*_FLUSH``). A packet whose reading the reset cut, up to and including
       the edge at which its last word is committed to the TX FIFO, is flushed whole
       and counted in ``RX*_FLUSH`` alone, and none of its words is sent. If the
       index is dirty, a sweep of 256 cycles runs first, and acquisition starts after
       it. Both receive FIFOs are read again within 40 cycles, during the sweep as at
       other times, and a lookup during the sweep finds no event.

The index-dirty flag is set by ``por_n`` and by the first insertion, and cleared by a
completed drain or sweep. After an undrained core reset the bin index may still hold
events of the discarded history, so the core sweeps both banks (256 cycles) before it
inserts anything, and no lookup finds an event until the sweep ends. An undrained core
reset therefore returns to service after 256 cycles plus the release, which is longer
than the 64 cycles that apply to a clock stop. A clock stop of the core always follows a
drain and needs no sweep.

Back in service
~~~~~~~~~~~~~~~

After a clock stop each domain is back in service within 64 cycles of its own clock.
The time is counted in rising edges of that clock. The first edge after the reset pin
rises is edge 1, and the count ends at the first edge at which the domain's port takes
a transfer, or would take one that is offered. For the core the count starts at the
later of the rise of ``rst_core_n`` and the fall of ``pm_stop_req``.

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Clock
     - Back in service at
     - Edge
   * - ``clk_sns``
     - The first edge at which ``sns_ready`` is high, so that a beat offered then
       transfers, given active acquisition and a free slot.
     - 4
   * - ``clk_rxu``, ``clk_rxd``
     - The edge that samples the start K of a packet which the receiver then takes.
     - 2
   * - ``clk_tx``
     - The edge at which the neighbour takes the first word of the status packet, on
       the later of the two lanes.
     - 4
   * - ``clk_core``
     - The later of the edge at which ``cfg_ack`` rises for a request made in the
       first cycle of the count, and the first edge at which ``sns_ready`` is high.
     - at most 64

Drain and core stop
-------------------

``pm_stop_req`` and ``pm_stop_ack`` form a level protocol. While ``pm_stop_req`` is high
the block drains and then holds ``pm_stop_ack`` high. The drain proceeds as follows:

#. Acquisition becomes inactive, and ``sns_ready`` falls after the event in progress.
#. The core waits until the sensor domain reports no event in progress, reads the
   input buffer empty and lets the estimator finish, inserting every event.
#. It stops reading both receive FIFOs, and finishes and commits every packet already
   taken, including every pending CDP and true pair, a CDP already taken from ``rxd``
   for a join, and the time-out CDP of every holder whose age has reached
   ``HOLD_TIMEOUT``. A packet that then finds no room in its TX FIFO is dropped and
   counted (``CO_LOCAL_DROP``, ``CO_FWD_DROP`` or ``PR_FWD_DROP``), so a held lane
   cannot stop the drain.
#. It stops forwarding, and closes every live history entry, clearing its bin and
   counting its outcome, at about 4 core cycles per entry. Entries unowned or holding
   count as ``EV_DRAINED``. No holder times out from this step on, so no time-out CDP is
   sent.
#. It clears the index-dirty flag and raises ``pm_stop_ack``.

Packets already in the TX FIFOs stay there and are sent by ``clk_tx`` during the stop.
The power manager may gate ``clk_core`` and assert ``rst_core_n`` at any time after
``pm_stop_ack`` rises. While the clock is stopped, each lane takes a TX FIFO whose fill
it counts at or below 10 % (51 words of the coincidence FIFO, 25 of the pair FIFO) as
below 80 %, so a hold reported when the clock stopped is released with a status packet
once the FIFO drains, or at once when ``rst_core_n`` is asserted. The stop fields follow
the ring stop rule for a stopped core (see Ring stop): a local stop in force at the
drain is sent until both TX FIFOs are at or below 10 %, and stops from ``rxu`` are
relayed and lapse. In release 1.0 the stop fields keep the values of the moment the
clock stopped until the core runs again. When ``pm_stop_req`` falls, ``pm_stop_ack``
falls within 4 core cycles, packets in the receive FIFOs are flushed and counted, and
the block resumes. Because the request is synchronized, ``pm_stop_ack`` can still rise
up to 2 core cycles after ``pm_stop_req`` falls, and it then falls within 4 cycles. If
``pm_stop_req`` falls before ``pm_stop_ack`` rises, the drain stops where it is and the
block resumes, flushing the receive FIFOs first if step 3 had stopped reading them. If
``pm_stop_req`` is still high when the core leaves reset, the block drains again, finds
itself empty, and raises ``pm_stop_ack``. Register accesses are served throughout.

Contention
----------

These are the places where two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Two lookups match one event
     - The first in lookup order owns the event, whether they are back to back or
       further apart. The later one counts as ``EV_MULTIPLE``.
   * - A lookup and an insertion or retirement in the same bin
     - A lookup sees the bin as it is after any write in the cycle in which the bin is
       read, so it finds an event inserted in that cycle and does not find one cleared
       in it.
   * - A lookup and the retirement of the event it finds
     - A retiring event's outcome is decided only after every lookup that could have
       found it has taken effect, so a match found before the bin is cleared counts.
   * - Tag and insertion on the history
     - A history slot is reused only after its event's outcome is counted. The history
       has 512 slots against at most 36 live events and the retired events that wait
       for the pair unit, which waits long only while the pair TX FIFO holds 205 words or
       more and the local stop keeps acquisition inactive. A tag never meets the
       insertion of its slot.
   * - A CDP for a holder and its time-out
     - A CDP whose lookup finds the holder before its age reaches ``HOLD_TIMEOUT`` joins
       it, and the time-out does nothing. A CDP found at or after that age meets a
       timed-out event and is dropped by the crossing rule, and the time-out CDP is
       sent. Either way exactly one pair is formed.
   * - Two CDPs crossing
     - The crossing rule joins exactly one of them, at the node whose event is
       earlier.
   * - A CDP addressed here and coincidence packets
     - The CDP is looked up first, and the coincidence packets wait one cycle, or two
       when it follows another CDP addressed here. The CDP never waits for room in the
       pair unit.
   * - A lookup and an index sweep
     - Both receive FIFOs are read during the sweep as at other times. A lookup made
       while the sweep runs finds no event, so a CDP addressed here then counts as
       ``CDP_NO_EVENT``. A lookup that read the index before the sweep began sees it as
       it was.
   * - A register write during traffic
     - The write takes effect at its access edge. A packet or event in process at that
       edge may use the old value for some fields and the new for others. Which
       packets see which value is free. ``CTRL.collection``, ``MATCH_LIMIT``,
       ``RETENTION`` and ``LINK_ALLOW`` reach the transmit lanes together, within 5
       core and 8 ``clk_tx`` cycles of the access edge, so a packet that a lane checks
       or sends uses either all old or all new values of these. ``NODE`` and
       ``HOLD_LAPSE`` reach the receivers with the latency given under Configuration.
   * - A first match or a CDP addressed here while the pair unit is full
     - The pair unit holds 8 records of first matches and joins, the one it is
       handling included, and builds one CDP or true pair at a time, so a burst of first
       matches can fill it while both lanes are free. When the lookup finds its event
       and the pair unit has no room for the record, the match or CDP is dropped and
       counted in ``MATCH_BUSY``, and the event keeps its state. A later packet may
       still own the event, and a later CDP join it.
   * - Own and forwarded coincidence packets on the ``txd`` FIFO
     - The own packet is written first. A forwarded packet waits in a one-packet
       buffer while the write port is busy. It is dropped (``CO_FWD_DROP``) when that
       buffer is full or the FIFO lacks room.
   * - Forwarded and own packets on the ``txu`` FIFO
     - Forwarded CDPs and true pairs are written first, at packet boundaries. They
       are dropped (``PR_FWD_DROP``) when the FIFO lacks room for the whole packet.
       The pair unit's CDPs and true pairs wait for the port, for room, and for the
       fill to be below 205 words, so the headroom above 80 % is kept for the link.
   * - Status and data packets on a lane
     - A due status packet goes first at the next packet boundary.
   * - A register access during a drain or sweep
     - Served normally.
