Verification plan
=================

Manadora-CEP is verified at its top level by one self-checking testbench. The
testbench drives the ports as the sensor front end, the two ring neighbours, the
register master and the power manager would, and compares everything that the block
sends and counts with a reference model written from the interface document. The
sign-off command runs the testbench in Verilator on the RTL, measures its coverage and
the share of RTL mutants that it catches, and repeats it on the synthesized and final
netlists. Short scripts of the project cover scan shift, unknown outputs after reset,
the stop-and-restart test on the RTL and the final netlist, equivalence, the floorplan
of the placed and routed layouts, the clock and reset trees and the hand-off views.

Testbench
---------

.. list-table:: Testbench files
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``tb/tb_manadora_cep.sv``
     - Top module. It contains the block once, as ``dut``, generates the five clocks
       from the periods and phases that the run sets (a stopped clock finishes its
       period low), copies the pins to the block's inputs and hands each clock edge
       and reset change to the bench in the order in which the block sees them.
   * - ``tb/manadora_pins.sv``
     - Interface with all ports of the block.
   * - ``tb/manadora_link.sv``
     - Link models. A source is a neighbour's transmitter. It sends packets, idles and
       its own status packets, obeys the block's hold after the link latency, and can
       send a bad CRC, a K character inside a packet, an unknown packet type or a
       packet cut by the next start. A sink is a neighbour's receiver. It frames and
       decodes the block's words, checks their CRC, and checks each status packet's
       fill and hold against the threshold, its stop fields, the status period and the
       hold that the lane must obey. The ``txu`` sink also notes a true pair cut by a
       ``clk_tx`` reset, checks that the next data packet is that pair sent again, and
       counts it.
   * - ``tb/manadora_ref.sv``
     - Reference model. It holds the register map, the packet formats and CRC, the
       estimator's time, energy and centroid computed from an event's beats, the ages,
       the bin lookup, roles and joins, the packets that each lane must send and the
       lower and upper bound of each counter.
   * - ``tb/manadora_tests.sv``
     - Bench class. It contains the sensor front end, the register master with its
       handshake timing checks, the power manager, the traffic scenarios and the runs.
       A run is chosen with ``+test=NAME``.

Each packet on ``txd`` and ``txu`` is matched against the model when its last word
arrives, and a packet that the model does not expect fails the run at once. A
forwarded packet's age must be at most its age received plus ``LINK_ALLOW`` plus its
time in the node in ticks of the lanes' clock, plus 3, and at least that sum less the
ticks of its way through the node (see Release 2.2). At the end of a run, with traffic stopped and all events retired or drained, the bench reads all
counters and compares them with the model's bounds, the status counters exactly
with the status packets seen (see Release 2.1). It also checks the event
accounting equation, that ``INFLIGHT``, ``FILLS`` and ``HOLDERS`` are zero, that each
packet written into a TX FIFO was sent or counted as dropped, and that the idle lanes
send status packets with a fill of zero every 248 to 256 words. Ports are checked as
they change: ``sns_ready`` never falls inside an event, ``cfg_ack`` rises 4 or 5 core
edges after ``cfg_req`` rises and falls 3 or 4 edges after it falls, and the transmit
outputs, ``sns_ready``, ``cfg_ack`` and ``pm_stop_ack`` go low or idle at once when
their reset is asserted.

Twelve traffic scenarios are drawn with weights that each run sets: a single event,
sender, sender joined, holder joined, holder timed out, crossed CDPs, a CDP for an
unowned event, two matches of one event, a duplicate CDP, a near miss outside the
window, a packet out of the field of view and equal times. Background packets on both
links use bins that no event uses. A run passes when its last line is ``BENCH PASS``.
A watchdog ends a run that has not finished after 600 us of simulated time (1.5 ms for
``review3`` and ``review22``, 1.8 ms for ``resets``, 2 ms for ``stopfields``, and 200 us
plus 20 us per stop for ``stops``).

Runs
----

Each run of ``design.json`` starts from ``por_n`` and releases the five domain resets
at random phases, and all runs but ``regs`` then configure the block. The core period
is 8.333 ns in all of them.

.. list-table:: Runs of the testbench
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it covers
   * - ``workload``
     - The sustained workload: 400 events of all scenarios with random channel skew and
       background traffic on both links, the live events in the history checked
       against the retention age every 4 us, and each own coincidence packet sent.
   * - ``throughput``
     - Sensor and link clocks faster than the core's, so that input always waits. It
       measures the event interval at the sensor port (at most 12 core cycles) and the
       lookup interval (at most one core cycle), and prints both as figures.
   * - ``clockstops``
     - 30 stops of 150 to 900 ns, six on each clock, at random phases during the
       workload. Each domain must be back in service within 64 of its own cycles.
       ``TXU_RESENT`` must equal the cut true pairs that the ``txu`` sink saw sent
       again.
   * - ``stops``
     - The stop-and-restart test: 30 stops of 150 to 900 ns, six on each clock, at
       random phases during the workload's traffic, with seed 1 unless ``+seed=N`` is
       given (``+stops=N`` sets the count). Each domain's reset is held while its clock
       is absent. The first stop of each clock and about half the others wait for that
       clock's case: a receive clock stops in mid-packet, ``clk_tx`` with words in both
       TX FIFOs, ``clk_sns`` in mid-event and ``clk_core`` after a drain, with three
       packets per link arriving during its reset. Every event and packet must balance
       exactly between the counters, the bench's own counts at the ports and the
       model, and each domain must be back in service within 64 of its own cycles. The
       run prints each stop and the balance as tables. With ``+undrained`` every second
       core stop is taken without a drain.
   * - ``resets``
     - Each domain reset alone in mid-traffic (the sensor twice, each receiver, the
       transmitter with a true pair on ``txu``, the core with a register request cut
       by it), an access in the first cycle after each reset, core resets while
       forwarded packets are copied from ``rxd`` to ``txu`` and while CDPs and pairs on
       ``rxu`` are passed over, and ``por_n`` alone followed by all reset values. Case
       ``core_reset_losses`` places core resets one edge apart across a forward, a
       stream of joins and a run of drops, and one with the walker places full.
       Case ``core_reset_own_packets`` places them one edge apart across the way of an
       own coincidence packet, CDP and true pair to its TX FIFO. Each of these resets
       is balanced exactly against the counters and the lanes.
   * - ``review``
     - Cases of the design review: ``sns_first`` at a wrong beat, pairs seen by one or
       both nodes, crossings, ties and duplicates, the nearer of two candidates and a
       replaced bin, ``WINDOW`` above 32, two matches of one event and a CDP racing a
       coincidence packet, packets of every length back to back, a CDP past the
       retention age, port waits in the age over all 21 input-buffer slots, events held
       at the port near ``RETENTION``, an aliased packet one time period late, and
       expiry at the head of a held lane.
   * - ``review2``
     - A sensor reset just before beat 11, a drain while packets are forwarded, a
       drained core stop with packets queued and no reprogramming after it, the
       receive counters stepped 24 times (overflow, flush, CRC error, reset drop), the
       index clear, lookups of packets all in view counted exactly, and ``HOPS``
       zero.
   * - ``review3``
     - Cases f2 to f5 of design review rows F2 to F5. In f2 a hold lapses at 205 ticks
       without a status and not before, a status two ticks before the lapse renews it,
       and a ``HOLD_LAPSE`` of 60 acts on ``txu``, which then sends the waiting true
       pair. In f3 a drained core stop is taken with the pair FIFO above 80 % and
       ``txu`` held, and once the hold is released the ``txd`` status must carry
       ``hold = 0`` with a fill of at most 25 words during the stop. In f4 a true pair
       and a CDP wait behind a ``txu`` hold for about 134 and 168 ticks, and the pair
       must leave with age 63 and the CDP count once in ``TXU_EXPIRED``. In f5 a
       drained core stop at the 52.3 us bound, with the ``rxu`` receiver held in reset
       under a packet start on every word and ``txd`` held, must leave
       ``RXU_RESET_DROP`` and ``TXD_HOLD_TICKS`` exact. A last case flushes five true
       pairs from the ``rxd`` FIFO alone at a resume. The cases of ``review22`` follow
       (see Release 2.2).
   * - ``crc``
     - CRC errors, framing errors and lane alignment on both receivers, packets of
       other types passed over without a count, a re-alignment right behind a complete
       packet, and the alignment taken afresh after a receiver reset.
   * - ``flow``
     - Holds from both neighbours, a line-rate stream of pairs into a held ``txu``, a
       neighbour that ignores the hold, forwarded packets into a full coincidence FIFO
       behind a held ``txd``, both lanes held, the local and relayed ring stop with its
       lapse, a receiver reset that clears the hold, and the collection node.
   * - ``regs``
     - Reset values after ``por_n``, three rounds of writes and reads of each
       configuration register, read-only and unmapped addresses and their aliases, a
       request during a core reset, a request cut by a core reset, a request while
       ``clk_core`` is stopped, the index clear and ``pm_stop`` with nothing to drain.
   * - ``txreset``
     - Two ``clk_tx`` resets while true pairs go out back to back on ``txu``, one with
       the last word of a pair on the pins and another pair behind it, one with the
       first word of a pair on the pins right behind another. After each,
       ``TXU_RESENT`` and the sink's count of cut pairs sent again must be 1, and every
       pair must come out whole once with no reset drops. Then two ``clk_tx`` resets in
       a status packet on ``txd`` (see Release 2.1).

In sign-off run r13 the twelve runs took 9.0 s together in Verilator, 4.0 s of it
in ``resets``, after a build of the bench.
``tools/bench_fourstate.sh`` runs the same runs in the four-state simulator, outside
the sign-off command.

Runs of release 1.1
-------------------

Release 1.1 had its own testbench, a patch to the release's, and its own design file
with twelve runs; from release 2.0 they are the testbench in ``tb/`` and
``design.json``. The release's
runs keep their cases, with three changes. ``regs`` runs inside ``txreset``, after the
``clk_tx`` reset cases and a new power-on, because the sign-off command allows twelve
runs. ``stopfields`` is new. The stop-field check below judges the status packets of
``stops``.

.. list-table:: Runs added in release 1.1
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it covers
   * - ``stopfields``
     - Cases 1 to 8 at a normal node, then at the collection node, each after a new
       power-on: a drained stop with the local stop in force, cleared once both TX
       FIFOs are at or below 10 % (1, and 1c with a ``clk_tx`` relock over the clock
       stop), a stop raised upstream during the core stop, relayed, cleared and lapsed
       (2), a stop raised between ``pm_stop_ack`` and the clock stop (3, row E2), a core
       reset, drained and undrained, with a TX FIFO at 120 words (4, E1), a restart
       without reset after a retired relayed stop (5, E3), a ``clk_tx`` reset during the
       stop with a relayed stop in force, with the origin cleared, silent, and cleared
       during the relock (6, E4), an ``rxu`` loss of lock during the stop (7), and stops
       with the node's own number or no hops, never relayed (8). Then the cases of the
       review rows N1 to N7 (n1 to n7) and of the ring stop model's faults and the
       bench's own finding (m1 to m5).
   * - ``txreset``
     - The release's ``txreset`` cases, then the release's ``regs`` cases after a new
       power-on.

The stop-field check (``tb/manadora_link.sv``) follows every status packet that the
node sends on ``txd`` and ``txu`` and compares its stop fields with the ring stop rule
of the interface document. The relayed stop follows the good statuses that the bench
delivers on ``rxu``, with the lapse counted in ``clk_tx`` edges and standing still while
``clk_tx`` is stopped, and the state after a ``clk_tx`` reset (the stop sent with
``stop_hops = 0`` until a status received after the reset). The local stop follows the
fills that the status packets report. A value that the rule has just left is accepted
only within the specification's crossing latency. In ``stops`` every second core stop
gets a stop to relay while the core is down, and stops of the other clocks get a
relayed stop, a stop with the node's own number or one with no hops. The check cannot
judge the local stop while events are in the history, since the holders are not seen
at the ports, and it then requires the stop only from a reported fill of 80 % until
both reported fills are at or below 10 %. In ``stopfields`` no events are sent and the
local stop is judged exactly. No seed of ``stops`` raised a local stop.

Each stop-field case fails on the RTL of release 1.0, except n2, n6 and m3, which test
faults that release 1.0 does not have and fail instead on copies of the patched RTL with
their fix undone (n6 only together with N4's). Case 3 passes its relay step on release
1.0 and fails on its later clear during the clock stop. These failing runs
were made on scratch copies outside the repository and are not repeated by a make
target.

Release 2.0
-----------

Release 2.0 changes only the clock structure, so the testbench of release 1.1 is its
reference and is not changed: its five files are those of the specification's locked
set, and ``design.json`` holds the twelve runs of release 1.1. The gated RTL passes all
twelve, with event and packet intervals of 12 and 1 cycles, on the RTL and, in the
sign-off run, on the synthesized and final netlists. Coverage and mutants are measured
on the gated RTL as before.

The gating adds these checks to the project's own:

* The placement step stops on a gate enable that takes another clock's flops, the
  configuration bank's included since release 2.2. It failed on the RTL before review row H1 was fixed, with 400
  paths into four gates (run r19), and passes since.
* The clock report measures insertion and skew through the gates and, for each gate,
  the mean arrival of its flops against its clock's mean at every corner. A gate that
  clocks no register fails it, and ``clock-report-bad`` cuts the configuration bank's
  gate from its flops and requires that failure, besides the missing parasitics and
  the register on the trunk.
* ``make gate-duty`` runs the sustained workload with a counter bound to every gate
  and writes each gate's duty. It fails when the workload fails or no gate reports
  (seen with the bind pointed at a module that does not exist).
* The stop-and-restart runs take seeds 1 and 2, on the RTL and on the final netlist at
  zero delay and with the slow and fast corners' delays (``make stops-seed2``).

The review rows of release 2.0 and the cases they raise are exercised as follows. A
group cleared by a synchronous reset while its gate is closed is exercised by every
run's resets, since each such group's enable holds ``!srst_n`` (the review found it in
every enable that it sampled, and not every enable was sampled); the ``resets`` run
resets each domain alone in mid-traffic, ``clockstops`` and ``stops``
stop and restart each clock with traffic and with enables in flight, and the scan shift
check shifts through every gated flop with ``scan_en`` opening the gates. H1 is covered
by the placement check above, H2 and G3 by the clock report, H3 and G1 by sign-off's
power check and its split by group (``make power-final``), and G2 by the floorplan check
and the die-area goal.

Project checks
--------------

These checks are the project's own, and each has a bad input on which it must fail.
From release 2.0 ``make ci`` runs the floorplan check of the placed layout, the
equivalence checks, the gate duty and the RTL's reset and stop checks, each with its
bad inputs. ``make signoff`` runs the clock report with its bad inputs, the routed
floorplan check, the hand-off views check with its bad inputs and the scan shift,
reset and stop checks with both seeds, before the sign-off command. Run r21 ran them
all at commit e0ab08b in a clean clone.

In run r13 (commit b7bcc39) the checks that ``make signoff`` then ran passed, and the
clock report failed on both of its bad inputs as it must. In run r14, ``make signoff``
at commit 0deaf2d in a clean clone, every one of them passed and every bad input
failed as it must, the views' bad inputs and the stop run with undrained core stops
included. The placed floorplan check, the equivalence checks and the bad inputs that
only ``make ci`` runs passed in the CI run of commit f412e10.

For release 1.1, ``make eco-checks`` runs the same checks on the ECO layout, with its
netlist and chains, the patched RTL and the 1.1 testbench, adds the stop-and-restart run
with the fast corner's delays (``stops-netlist-fast``), and checks the ECO itself: its
netlist is proved equal to the patched RTL, every register, port and SRAM pin cone of
each ECO stage's netlist is proved equal to the patched synthesis by z3
(``eco/cones.py``, which fails on the ECO's netlist with one added NAND gate made an
AND, ``make eco-cone-check-bad``), and the frozen table of the sign-off configuration
must equal the one written from the cells that the ECO removed. Run r17 ran them all in
a clean clone at commit a898f15, the cone check's bad input included.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - What it checks
     - Bad input that must fail
   * - Scan shift (``make scan-shift``)
     - A pattern is shifted through each of the eight chains of the final netlist at
       25 MHz, in a zero-delay simulation with all clocks in phase. Each chain must
       return it after exactly the number of flops in the chain listing.
     - Chain 5 made one flop short by swapping two scan inputs.
   * - Reset known (``make reset-known``, ``reset-known-netlist``)
     - A four-state simulation of the RTL and of the final netlist in functional mode
       with quiet ports, 16 cycles of reset and 800 after. No port output may be
       unknown from the release on.
     - ``cfg_ack`` without its asynchronous reset, and the beat counter behind
       ``sns_ready`` without its reset.
   * - Stop and restart (``make stops``, ``stops-undrained``, ``stops-netlist``)
     - Run ``stops`` in the four-state simulator with seed 1 and 30 stops, on the RTL,
       on the RTL with every second core stop undrained, and on the final netlist at
       zero delay and with the slow corner's delays in an SDF file written from the
       routed layout. Nothing may be left unaccounted for, and each domain must be
       back in service within 64 of its own cycles after a drained stop.
     - Receivers that do not count the packet cut by their reset
       (``stops-bad``), which must leave ``rxu`` or ``rxd`` starts unaccounted for.
   * - Equivalence (``make equivalence``, ``equivalence-place``)
     - The synthesized netlist, and the placed netlist with its scan chains in
       functional mode, are proved equal to the RTL. A proof that ends without an
       answer fails.
     - The AND gate in front of the ``cfg_ack`` register made an OR, which must be
       found to differ, and a proof limited to 2 s, which must end without an answer
       and fail (``equivalence-bad``).
   * - Placement clocks (``make check-place-clocks``)
     - The placement step's own checks, run on the placed database: every endpoint
       constrained and every register clocked, spare flops included, every path between
       two clocks bounded, no gate enable taken from another clock's flops, no spare
       flop behind a gate, and every gate within 50 um of the centroid of its flops,
       moved out of any macro and its cut rows. The step runs the first three before global
       placement, and the gate and endpoint checks again at its end.
     - A register's clock cut before placement and a spare flop's clock cut after it
       (``check-place-clocks-bad``), a core gate's enable taken from a sensor flop
       (``check-gate-enable-bad``), and a spare flop put behind a gate and a gate moved
       100 um from its flops (``check-gate-placement-bad``).
   * - Floorplan (``make check-floorplan``, ``check-floorplan-final``)
     - On the placed and on the routed DEF: outline and aspect ratio, utilization
       (cells and macros over the core less the keep-out) of 51 to 53.5 % when placed
       and 53.7 to 54.3 % when routed, with and without the spare cells, the keep-out
       and its routing blockages, supply wires and their layers, macro positions,
       orientations and spacing, pins by edge and layer, routing layers, scan flops on
       ``scan_en`` and chain ends for every flop but the spare ones. Spare cells fixed
       in rows clear of the macro halos and the keep-out, every input on its own
       group's tie net (the diode's pin open), no output on a net, a clock on every
       spare flop, no spare clock gate. On the routed DEF no signal wiring may reach
       into the keep-out.
     - A history macro turned by 90 degrees, and ``sns_data[0]`` moved to the north
       edge (``check-floorplan-bad``). A ``clk_core`` wire run into the keep-out, the
       placed DEF checked as routed, and four hundred buffers upsized to 54.5 %
       (``check-floorplan-final-bad``). At both stages a spare output on ``cfg_ack``,
       a spare flop's data on the tie-high net and another's clock on a tie-low net, a
       spare cell in a macro's halo and one left movable.
   * - Clock report (``make clock-report``)
     - At the slow, typical and fast corners with extracted parasitics: insertion delay
       at most 2.7 ns, skew at most 0.6 ns on ``clk_core`` and 0.5 ns on the others, and
       a reset release spread of at most 1.5 ns in each domain. Each gate's flops and
       each spare flop against their clock's mean, and every spare flop on a leaf of
       its clock's tree.
     - Missing parasitics, a register moved onto the ``clk_core`` trunk, a spare flop
       moved onto the trunk and one with its clock pin cut (``clock-report-bad``).
   * - Hand-off views (``make check-views``)
     - The LEF with its outline, signal pins by edge and layer, supply stripes on
       TopMetal1, and the keep-out obstructed on every layer up to TopMetal1. The
       Liberty view of each corner with its voltage and temperature, the LEF's pins,
       clock insertion, every port's arcs against its clock and budget, and each corner
       faster than the one before. The constraints of both modes on the netlist view
       and the kit's cells, with every query finding its objects. The netlist view
       proved equal to the RTL.
     - A pin moved to another edge, the keep-out open on Metal3, a hold arc removed, an
       output arc slowed past its budget, a fast view with the slow delays, constraints
       that source a missing file or name a missing pin, and a netlist with
       ``txu_data[1]`` and ``txu_data[2]`` traded (``check-views-bad``).

Sign-off function checks
------------------------

The sign-off command's function checks are ``bench`` (all runs pass on the RTL with
the clocks and resets of ``design.json``), ``coverage`` (90 % of lines and of
branches), ``mutants`` (26 of 30 mutants drawn over all modules and 14 of 20 drawn in
control logic caught) and ``gatesim`` (all runs on the synthesized and final
netlists). The figures below come from sign-off run r13 on commit b7bcc39, which has
the RTL and bench of this document's commit.

.. list-table:: Latest function figures (sign-off run r13)
   :header-rows: 1
   :widths: 14 30 56

   * - Check
     - Bar
     - Result
   * - bench
     - all runs pass
     - 12 of 12 runs pass (19 of 19 items), event interval 12 and packet interval 1
       core cycles
   * - coverage
     - 90 % of lines and of branches
     - 99.0 % of lines (1968 of 1987), 97.7 % of branches (820 of 839)
   * - mutants, all modules
     - 26 of 30 (85 %)
     - 26 of 30 (86.7 %)
   * - mutants, control logic
     - 14 of 20 (70 %)
     - 20 of 20 (100 %), one more proved equivalent and redrawn
   * - gatesim
     - all runs on both netlists
     - 24 of 24 items pass, the twelve runs on the synthesized and on the final
       netlist

Most of the lines and branches that no run reaches are the scan-mode arms of the reset
synchronizers, a drain request withdrawn before the drain ends, and a lookup that
meets a write to its bin or an index sweep. Mutants that a proof or a rule sets aside
are redrawn. In r13 one mutant of each draw was set aside by rule (a scan enable term
of an SRAM enable, and a bin-index SRAM enabled while idle), and one of the control
draw was proved equivalent (a term of the match engine's skip of other packet types).

For release 1.1 the same checks run on the patched RTL and the 1.1 testbench in the
configuration ``signoff/manadora_cep_eco.toml``. In sign-off run r17 (commit a898f15)
the twelve runs passed (19 of 19 items), on the synthesized and final netlists too
(24 of 24), with 99.1 % of lines (2041 of 2060) and 97.8 % of branches (861 of 880),
26 of 30 mutants of all modules and 20 of 20 of control logic caught. The four
survivors of all modules are the release's, described below, and the mutants that
a rule set aside are redrawn as for release 1.0.

Surviving mutants
-----------------

No input sequence that the interface allows tells the four survivors apart from the
design, so no test can catch them. The bench therefore has no run for them.

.. list-table:: Surviving mutants of the draw over all modules
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``ring_tx.sv`` line 663: bit 3 of ``pair_resend_distance`` inverted in the
       compare with 256 (``pair_repeat``)
     - The mutant differs only at a distance of 256 or 264 words. The distance from
       the working head to the end of what has gone out once is at most one packet
       (6 words). It becomes the packet's length three edges after a packet is first
       sent, or when one is dropped, and falls to zero as the head passes it. A
       ``clk_tx`` reset moves the head back only to the committed pointer, which
       trails it by three edges. The end moves past a packet only if the reset came
       after the packet's first word had gone out, and then the packet before it has
       been committed. In a trial over ten of the runs the largest distance was 6.
       Before the change of design review row F6 it was 12 in a trial that reset
       ``clk_tx`` during the last word of a true pair followed at once by another.
   * - ``pair_unit.sv`` line 458: bit 8 of ``holders - 1`` stuck at 0
     - The mutant differs only when a holder leaves while ``HOLDERS`` is 257 or more.
       ``HOLDERS`` counts the events whose holder record the pair unit has handled and
       whose time-out, join or close it has not, so it never exceeds the events whose
       outcome is not yet counted (``INFLIGHT[25:16]``). These are the live events and
       the retired events whose close waits. Every event retires at ``RETENTION``, at
       most 54 ticks (3.456 us), whatever the pair unit does, which at one event per 12
       core cycles allows about 35 live events. A close waits for the time-out walker,
       which passes each event at ``HOLD_TIMEOUT`` (at most 63 ticks), and for the pair
       unit, which takes time-outs and closes ahead of match records. The pair unit
       waits long only for room in the pair TX FIFO. While that FIFO holds 205 words or
       more, the local stop keeps acquisition inactive, so only the events already in
       the input buffer (at most 21) and the estimator join those live when the wait
       began, and the stalled pair unit adds no holder. ``HOLDERS`` therefore stays
       below 100, and no input reaches bit 8 of the count or the ring stop's 410
       holders. On the RTL of release 2.2 the twelve runs and ``review22`` reached 9
       holders and 36 events without an outcome, and a trial that made each event a
       holder at the rated event rate (``clk_sns`` at 200 MHz) with ``HOLD_TIMEOUT`` at
       63 reached 33 holders and 37 events without an outcome.
   * - ``est_time.sv`` line 194: bit 3 of the value loaded into ``ev_birth`` inverted
     - The bit is loaded inverted at the edge that takes ``out_load`` and is inverted
       again at each later edge. ``ev_valid`` is high after the eleventh of those, so
       the bit has been inverted 12 times and reads as loaded, and the history reads
       ``ev_birth`` only with ``ev_valid``. No load falls in between, because the input
       buffer is read 12 beats per event on consecutive cycles. A model-checking proof
       of ``est_time`` with that spacing assumed confirms it, and the same proof finds
       the difference when two loads may lie 11 cycles apart.
   * - ``sync_bit.sv`` line 12: ``q`` of ``u_tx_fifo_pair.u_read_sync`` never reset
     - With ``scan_mode`` low, ``por_core_n`` stays low for two core edges after
       ``por_n`` rises. At the first, ``q`` takes the first stage, which is still
       reset, and ``read_pointer``, its only load, is reset until the second. With
       ``scan_mode`` high the mutant shows only after a ``por_n`` pulse that contains
       no ``clk_core`` edge. Such a pulse is no reset, because the synchronously
       reset flops keep their values (on the unchanged RTL a 2 ns pulse in test mode
       left the pair lane's pointer stages as they were, and the next ``txd`` status
       reported a fill of 482 in a FIFO of 256 words). A model-checking proof of the
       pair FIFO's write side with the core's reset synchronizer, with ``por_n`` free
       to change between clock edges, shows its outputs unchanged with ``scan_mode``
       low and finds the difference with ``scan_mode`` high.

The trials ran on a copy of the RTL with monitors of the resend distance, ``HOLDERS``
and the live count, and the proofs on copies of the modules with the mutant beside the
original. Both were made outside the repository and are not runs of the bench.

The control draw of release 2.2 leaves one more survivor that no check of the interface
can catch, although it changes a port in a window of one cycle. In ``history.sv`` line
432, ``timeout_state == TIMEOUT_LOADED`` stuck at 0 removes from ``timeout_waiting`` the
cycle in which the time-out walker, loaded with a holder, sees its age reach
``HOLD_TIMEOUT``. A drain whose four idle cycles end in exactly that cycle then closes
the holder as ``EV_DRAINED`` with no time-out CDP, where the design waits, sends the CDP
and counts ``EV_TIMEOUT``. Each outcome is the design's own for a drain request one core
cycle earlier or later, and the interface fixes neither the drain's latency nor the
cycle at which an age, counted in 64 ns ticks from an asynchronous sensor port, reaches
``HOLD_TIMEOUT``. In a trial of 100 drains on a copy of the RTL, each requested 0 to 6
core cycles after its holder's age reached 21 by the bench's clock (``HOLD_TIMEOUT``
24), the design drained holders requested at ages 21.05 to 21.68 and timed out others
requested at 21.03 to 21.94, so no age separates the two outcomes. One trial met the
window. With the request at age 21.18, the design raised ``pm_stop_ack`` 50 cycles
after the request and sent the CDP, while the mutant raised it after 37 cycles and
counted the holder as drained, as the design does for the trials that drained. The
bench therefore has no run for this mutant.

The mutant draw of release 2.0 (sign-off's ``mutants`` on the gated RTL, 27 of 30 and
17 of 20 caught) left six survivors. Three are those of the release above
(``pair_resend_distance`` bit 3, bit 8 of ``holders - 1``, and ``q`` of
``u_tx_fifo_pair.u_read_sync`` never reset), with the same reasons. The other three
are new to the draw, and each stands as its own row with the test that would catch it.
The testbench was the fixed reference of release 2.0, so these tests were not written
for it. Release 2.1 adds the two cases that a port shows, and the divider survivor stays
argued (see Release 2.1).

.. list-table:: Survivors of release 2.0's draw that a test could catch
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why the bench misses it
     - Test that would catch it
   * - ``divider.sv`` line 87: ``valid_q`` of ``u_div_y.stage[6]`` stuck at 1 after its
       reset
     - The valid only opens the next stage's clock gate, so the stage loads idle data
       in every cycle, which no reader takes. The function is unchanged, and only the
       stage's clock power shows it.
     - A bound on each gate's duty in ``make gate-duty`` (the divider stages are open
       in about 4.5 % of cycles on the sustained workload), or an assertion that a
       stage's valid falls when its input valid has been low for one cycle.
   * - ``match_engine.sv`` line 393: ``e2_look && !e2_join`` stuck at 0 in
       ``e3_lookup``
     - ``LOOKUPS`` then misses the lookups of packets that are not forwarded. The
       reference model counts a lookup that the ports cannot show as certain as
       possible only (``count_or_maybe``), so the bench accepts the lower count.
     - A run whose packets are all in view and from other nodes, so that every lookup
       is certain, with ``LOOKUPS`` compared exactly.
   * - ``ring_fwd.sv`` line 104: ``fwd_take`` stuck at 0 in ``cnt_co_fwd_drop``
     - ``CO_FWD_DROP`` then misses a forwarded packet dropped at the take because the
       coincidence FIFO has no room, which no run of the bench causes (the workload
       reads ``CO_FWD_DROP`` = 0).
     - A run that holds ``txd`` until the coincidence FIFO is full while packets to
       forward keep arriving on ``rxu``, with ``CO_FWD_DROP`` compared exactly.

Fixed fault
-----------

The resend trial above also showed that ``TXU_RESENT`` counted one true pair too many
(design review, row F6). When ``rst_tx_n`` fell while the last word of a true pair was
on the pins and another true pair followed it at once, the lane still started the
second pair at the next edge, because its synchronous reset acts only after the reset
synchronizer. No word of that pair went out, but the lane took it as gone out, and after
the reset it was sent again and counted, so ``TXU_RESENT`` read 2 where the interface
gives 1. A pair whose first word was on the pins when the reset fell was counted in the
same way. The pair lane now takes a packet as gone out three edges after its start and
only while its synchronized reset is high. Run ``txreset`` places a reset in each of
the two windows. On the RTL of commit c22b076 it fails with ``TXU_RESENT`` at 2 after
the first reset and 3 after the second, and with the change it passes.

Release 2.1
-----------

Release 2.1 carries the RTL of release 2.0 unchanged and opens the testbench again. The
twelve runs of ``design.json`` are kept, because the sign-off command allows no more, so
the new cases join existing runs. The two survivors of release 2.0's draw that change a
port now have cases, and the status counters are compared exactly.

.. list-table:: Cases added in release 2.1
   :header-rows: 1
   :widths: 16 12 72

   * - Case
     - Run
     - What it checks
   * - Lookups all in view
     - ``review2``
     - After the index clear, ``FOV`` is set to 1 to ``HOPS`` and 32 coincidence
       packets from other nodes arrive on ``rxu``, a quarter of them at their last hop.
       No packet is lossy, so the model takes every lookup as certain. ``LOOKUPS`` must
       rise by the model's count of 32, and ``CO_FWD`` by the 24 packets with hops
       left. The default ``FOV`` (1 to 3) leaves the last hop out of view, so no
       run looked up a packet that ends at the node before. The match engine counts
       that lookup itself, while the lookup of a forwarded packet is counted with its
       forwarding.
   * - Full coincidence FIFO
     - ``flow``
     - With the coincidence FIFO empty, the downstream neighbour holds ``txd``, and 296
       coincidence packets to forward arrive on ``rxu`` at the link's rate while the
       upstream neighbour ignores the hold. The FIFO takes 256 of them (``CO_FWD``),
       and ``CO_FWD_DROP`` must rise by exactly 40, with no ``rxu`` overflow. The hold
       is then released, the FIFO drains, mostly by expiry, and acquisition returns
       after the local stop.
   * - Status cut by a reset
     - ``txreset``
     - Two ``clk_tx`` resets in a status packet on ``txd``, described below with the
       status count.

The full FIFO needs ``clk_tx`` at a third of its rate during the case. A held lane
still drops a packet whose age passes ``MATCH_LIMIT``, at most 54 ticks, and the FIFO is
written at most one word per core cycle, so at the nominal clocks it holds at most about
414 of its 512 words and a forwarded packet never finds it full. Ages count ticks of five
``clk_tx`` cycles, so at a third of the rate a packet may wait 10.4 us, against the 6.6 us
in which ``rxu`` fills the FIFO.

The bench no longer accepts one status packet more or less per lane between
``TXD_STATUS`` or ``TXU_STATUS`` and the packets seen. It reads each of these counters
only at a quiet point of its lane, where the last status packet started at least 8 words
before, so that its count has reached the register, and the period makes no status due
for another 48 words, which covers the read. A status that a hold or stop change starts
during the read is seen by the lane's sink, and the read is then made again, up to four
times. The sink also counts a status packet that a ``clk_tx`` reset cuts after its first
word has been on the pins for a whole cycle, since the block counts it as sent. Each
counter must equal the sink's count at every reconcile, and after ``por_n`` in
``resets`` and in the register part of ``txreset``, where it was only bounded at 8
before.

A random reset seldom cuts a status packet, which takes 2 of every 248 to 256 words, and
none did in the runs and seeds tried. ``txreset`` therefore places two ``clk_tx`` resets
in a status packet on ``txd``, one after its first word has been on the pins for a whole
cycle and one within that cycle, and ``TXD_STATUS`` must equal the sink's count after
each. On scratch copies of the RTL, a ``TXD_STATUS`` that starts at one, which the
tolerance accepted, fails ``workload``, and a status counted without the synchronized
reset, as release 1.0 counts it, fails ``txreset``.

The divider valid survivor stays argued, with the reason given above. An assertion of
the property (a stage's valid is low in the cycle after its input valid was low) is
allowed in the RTL, and the bench would check it there. The sign-off command, however,
draws its mutants from the RTL as Yosys reads it, with assertions ignored and formal
cells removed, and runs the bench on that flattened netlist, so such an assertion could
never catch the mutant. The RTL therefore stays as release 2.0 signed it off.

``make mutant-cases`` runs each survivor that a case was written for on a copy of the
RTL (two of release 2.0's draw and three of release 2.2's), and CI
runs it. A target copies the RTL under ``build/checks/mutants``, applies the one-line
change in ``scripts/mutants`` and checks that one line changed. It then runs the
run that holds the case in the four-state simulator, on the RTL, where it must pass, and
on the copy, where it must fail with the message below. A run that cannot start or does
not finish fails the target.

.. list-table:: Survivors run on copies of the RTL
   :header-rows: 1
   :widths: 18 32 10 40

   * - Target
     - Change
     - Run
     - Message that must appear
   * - ``mutant-lookups``
     - ``match_engine.sv`` line 393: ``e2_look && !e2_join`` made ``1'b0``
     - ``review2``
     - ``lookups: LOOKUPS rose by 24, the model counts 32, 8 of them at the last hop``
   * - ``mutant-co-fwd-drop``
     - ``ring_fwd.sv`` line 104: ``fwd_take`` made ``1'b0`` in the drop count
     - ``flow``
     - ``full FIFO: CO_FWD_DROP rose by 0, 40 of 296 packets found no room``
   * - ``mutant-skip-known``
     - ``ring_rx.sv`` line 303: bit 1 of ``skip_byte`` taken as 0 in the 0x9C compare
       of ``skip_known``, so that K 0x9E skipped by a re-alignment names a known type
     - ``review3``, case ``skipped_start``
     - ``skipped start: rxd, K 0x9E in lane 1, then a good true pair in lane 0:
       RXD_FRAME_ERR rose by 1, expected 2``
   * - ``mutant-slot-wait``
     - ``sns_if.sv`` line 220: bit 0 of ``wait_final`` made ``1'b0`` where input
       buffer slot 13 takes its port wait
     - ``review3``
     - ``slot wait: events 6, 27 and every 21st after them, which share an input
       buffer slot, read 0.96 units younger on average``
   * - ``mutant-time-upper``
     - ``history.sv`` line 118: bit 7 of ``time_upper`` made 1 where it is read
     - ``review3``
     - ``uptime_ages: event ..., first offered at tick 16346 after the core reset, sent
       no CDP when matched as the earlier event at age 46, below RETENTION 54``

The first two targets passed at commit 61430cb, in about 10 s together, and all five at
commit 8562ce3, in 39 s. The lookups target failed, as it must, with the simulator taken
off the path.

The sign-off command's function checks (design, bench, coverage and mutants) ran on
commit 61430cb, whose RTL is that of release 2.0. The draw is the same 50 mutants as
release 2.0's, since the RTL did not change.

.. list-table:: Function figures of release 2.1
   :header-rows: 1
   :widths: 14 30 56

   * - Check
     - Bar
     - Result
   * - bench
     - all runs pass
     - 12 of 12 runs pass (19 of 19 items), event interval 12 and packet interval 1
       core cycles
   * - coverage
     - 90 % of lines and of branches
     - 99.0 % of lines (2115 of 2136), 97.7 % of branches (851 of 871), the same
       points as release 2.0
   * - mutants, all modules
     - 26 of 30 (85 %)
     - 27 of 30 (90 %)
   * - mutants, control logic
     - 14 of 20 (70 %)
     - 19 of 20 (95 %), up from 17, with the ``LOOKUPS`` term caught by ``review2``
       and the ``CO_FWD_DROP`` term by ``flow``

The cases add a few tenths of a second each to ``review2``, ``flow`` and ``txreset``
in Verilator. Ten of the twelve runs, these three among them (1.6 s, 1.0 s and 1.6 s),
stay under the 5 s per run of ``design.json``. ``resets`` (8.3 s) and ``stopfields``
(29.1 s) were above it before release 2.1 and are unchanged, and the twelve runs took
49 s together.

.. list-table:: Survivors of release 2.1's draw
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason
   * - ``ring_tx.sv`` line 865: bit 3 of ``pair_resend_distance`` inverted in the
       compare with 256 (``pair_repeat``)
     - No input tells it apart, as given in the table of surviving mutants above.
   * - ``pair_unit.sv`` line 534: bit 8 of ``holders - 1`` stuck at 0
     - No input tells it apart, as given in the table of surviving mutants above.
   * - ``sync_bit.sv`` line 12: ``q`` of ``u_tx_fifo_pair.u_read_sync`` never reset
     - No input tells it apart, as given in the table of surviving mutants above.
   * - ``divider.sv`` line 87: ``valid_q`` of ``u_div_y.stage[6]`` stuck at 1 after its
       reset
     - It changes only a clock gate's enable, which no port shows, and an RTL
       assertion cannot catch it in the mutants check (see above).

Release 2.2
-----------

Release 2.2 repairs eleven faults that release 2.1 shows at its ports or in its
crossings, and each repair has a case in the run ``review22``. The run brings a node up,
runs the cases that ``+case=NAME`` selects (every case without it), drains the node and
reconciles every counter with the model. Each case starts from a settled node and
leaves one, with its counts given to the model, so the cases run in any order.
``review22`` is not one of the twelve runs of ``design.json``, so ``review3`` runs all
its cases after its own and before its reconciliation. The sign-off bench, its netlist
runs and its mutant draw therefore take them with ``review3``.

.. list-table:: Cases of the run ``review22``
   :header-rows: 1
   :widths: 13 33 30 24

   * - Case
     - What it drives
     - What it checks
     - Message on release 2.1
   * - ``sensor_stop``
     - Eight sensor stops with acquisition active, ``HOPS`` 4 and ``LINK_ALLOW`` 1.
       ``rst_sns_n`` falls a quarter period after the ``clk_sns`` edge that transfers
       an event's beat 11, or after the next edge, in turn, and ``clk_sns`` stops at
       once for 3 us. The reset is released 4 to 8 cycles after the clock returns.
     - An event of the first kind counts once in ``EV_ACCEPTED`` and ``EV_STALE`` and
       sends no coincidence packet. One of the second kind sends its packet with its
       age counted from the first offer of beat 0. ``EV_CUT`` does not move.
     - ``sensor stop 1, ...: own packet sent 3515 ns after its beat 11 was
       transferred, with age 10, where 57.4 units passed ..., so the clk_sns stop is
       missing from its age``
   * - ``slot_wait``
     - 105 events, one every 40 ``clk_sns`` cycles, each with 21 idle cycles after
       beat 0, so that every event waits exactly 32 cycles (5 units) at the port and
       each input buffer slot takes five of them.
     - Every fourth event meets the same phases of the time bases. The age of each own
       packet less its time from the first offer of beat 0 to its sending is compared
       with that of the two nearest events of its class, and no slot's five events may
       read more than 0.6 units younger on average. Over seeds 1 to 20 the worst slot
       read 0.34 units younger.
     - None, the case passes. It catches a surviving mutant (see Sign-off function
       checks).
   * - ``rx_reset``
     - On each receiver, a coincidence packet (``rxu``) or true pair (``rxd``) with
       its start K in each byte lane. The reset falls three quarters of a period after
       the edge that samples the packet's second-to-last received word, or in the top
       lane its last word, with the clock running on for 4 to 200 cycles or stopped at
       once for 1 to 5 us.
     - ``RX*_RESET_DROP`` rises by exactly 1, and the packet is neither forwarded nor
       looked up.
     - ``rx reset: rxu, coincidence in lane 0, clock running: RXU_RESET_DROP rose by
       0, expected 1 for the packet that the reset cut`` (all 16 trials)
   * - ``rx_stop_publish``
     - On each receiver and in each byte lane, a coincidence packet (``rxu``), a CDP
       or true pair for another node (``rxd``) or a status packet, whose last received
       word is sampled one or two edges before the receiver's reset falls. The clock
       stops at once for 0.3 to 2 us, and the reset is released 4 to 8 cycles after
       it returns.
     - A data packet leaves with at least its age, ``LINK_ALLOW`` and its ticks in the
       node less 4, or counts once in ``RX*_RESET_DROP``, and not both. A status
       counts once exactly when it is taken at the first edge after the reset falls or
       later.
     - ``rx stop publish: rxu, coincidence in lane 0, ...: sent on txd with age 6
       after 1483 ns in the node, ..., so its wait behind the stopped clock is
       missing from its age`` (21 of 24 data packets, and 8 of 16 statuses lost
       without a count)
   * - ``realign_errors``
     - On each receiver and in each byte lane, a packet whose last word carries 0xBC
       with its K flag in byte 2, a lone start word with K 0xFC, or one to five words
       of a packet and a start word with K 0xFC, each followed by a good packet whose
       start K lies one to three comma bytes later or cuts the last word short (136
       trials).
     - ``RX*_FRAME_ERR`` rises by exactly 2, 2 and 3, ``RX*_CRC_ERR`` not at all, and
       the good packet is forwarded.
     - ``re-alignment errors: rxu, ...: RXU_FRAME_ERR rose by 1, expected 2`` (100 of
       136 trials)
   * - ``config_writes``
     - ``NODE`` written 24 times between 0x0F0 and 0x10F and ``HOLD_LAPSE`` between 128
       and 127, values that differ in every bit, while both neighbours send status with
       ``hold = 1`` every 78 words and the upstream one sets and clears a relayed stop
       from node 0x0FF in turn.
     - Both holds stay in force and a true pair waits on ``txu``. ``STATUS`` and the
       ``txd`` status follow every set and clear. A stop from a ``NODE`` just written
       is not relayed, and a hold lapses within the stated latency of a
       ``HOLD_LAPSE`` written below its silent ticks.
     - None, the case passes (see below).
   * - ``resent_age``
     - Six trials of six true pairs for other nodes on ``rxd`` with ages 0 to 30,
       forwarded to ``txu``. 150 to 500 ns after the first arrives, ``rst_tx_n`` falls
       in word 6 of a pair, in word 1 of a pair right behind another, or in a word
       between, and is held 80 to 300 ns with ``clk_tx`` running or over a ``clk_tx``
       stop of 0.1 to 1.5 us.
     - Every pair sent carries its age received plus its time in the node plus
       ``LINK_ALLOW``, within 2 units above and 3 below, less the clock stop for a pair
       sent after it.
     - ``resent_age: true pair sent after the clk_tx reset with age 63, expected 34.5
       to 39.5`` (four of six trials)
   * - ``stop_node``
     - A relayed stop from node 360 with no further status, then a core reset of 1 to
       4 us, with the clock running and over a drained clock stop. Then eight trials of
       a relayed stop from one node and a status from another, caught 0 to 6
       ``clk_rxu`` cycles after its last word by an ``rst_tx_n`` of 0.1 to 0.8 us.
     - After each, ``STATUS.ring_stop`` and ``STATUS.stop_node`` equal the stop fields
       that both lanes send.
     - ``stop_node: core reset of 2317 ns: STATUS reads ring_stop 1 stop_node 0, the
       lanes send stop 1 stop_node 360 stop_hops 39`` (all ten trials)
   * - ``collection``
     - ``txu`` held by the upstream neighbour with six true pairs queued, then
       ``CTRL.collection`` set and cleared again while the hold is still reported.
     - The queued pairs leave, ``STATUS.txu_hold`` reads 0 and ``TXU_HOLD_TICKS``
       stands still while it is set (0 ticks in 2 us), and the lane holds again and
       counts every tick (32 in 2 us) once it is cleared.
     - None, the case passes (see below).
   * - ``config_timing``
     - ``txu`` held by the upstream neighbour with true pairs queued, and status packets
       following each other on ``rxu`` with a stop from a node A. ``CTRL.collection``
       and ``NODE`` (A or another) are written 300 times each at random phases of
       ``clk_tx`` and ``clk_rxu``, so that the lane's decision to send a pair and the
       receiver's stop filter change with the writes. Then ``HOLD_LAPSE`` is written
       1,000 times to 0 just after a status with ``hold = 1`` on both receivers, so that
       each write ends both holds (0 breaks the rule of Hold rules on purpose, so that a
       write need not wait 53 ticks). Run by name alone, and only on a netlist with
       delays (``make case-config-timing``).
     - Every pair leaves once the hold ends, and no timing check fails after ``por_n``
       outside the synchronizer first stages, the reset synchronizers and the register
       port's flops.
     - On release 2.1's netlist with slow-corner delays, 8 setup checks: 6 in
       ``u_ring_tx`` and the pair FIFO (``pair_read_pointer``, ``txu_data``,
       ``cnt_gray``) and 2 in ``u_ring_rxd.silent_ticks``
   * - ``retire_held``
     - ``txu`` held by the upstream neighbour's status and the pair TX FIFO above 205
       words, so that the pair unit cannot send. Twelve events are matched at once as
       senders, eight enter the pair unit and four count ``MATCH_BUSY``. A CDP for each
       unowned event arrives 8, 12, 16 and 20 ticks after its age passed
       ``RETENTION``.
     - After the hold ``CDP_NO_EVENT`` has risen by 4 and ``PAIR_FORMED`` by 0. Every
       sender's CDP, built when its event was more than 63 ticks old, carries age 63
       and is dropped at the ``txu`` head.
     - ``retire_held: CDPs that arrived 8 to 20 ticks after their events reached
       RETENTION joined them``
   * - ``rated_timeouts``
     - ``clk_sns`` at 200 MHz, so that events reach the core every 12 core cycles, with
       ``HOLD_TIMEOUT`` 36 and ``RETENTION`` 54, in five bursts of 60 events. The first
       32 events of each burst are matched at once as senders or as holders joined by
       their partner's CDP. Later ones are matched as holders 3 to 5 ticks after
       ``HOLD_TIMEOUT``, or get a CDP 3 to 6 ticks after ``RETENTION``. CDPs and true
       pairs for other nodes pass at 0.8 per us on free lanes.
     - No holder matched after ``HOLD_TIMEOUT`` sends a time-out CDP, and every holder
       matched before it and not joined sends one or is counted in ``TXU_EXPIRED`` or
       ``MATCH_BUSY``. No late CDP joins, and every own CDP and true pair carries its
       event's age within the bench's tolerance.
     - ``rated_timeouts: holder ... first matched at age 40.7, after HOLD_TIMEOUT 36,
       sent a time-out CDP`` (seeds 1 to 16)
   * - ``sweep_reads``
     - Two index sweeps after ``CTRL.index_clear`` and two after an undrained
       ``rst_core_n`` pulse of 5 to 20 cycles, each with a live event. 0.1 to 1.8 us
       into the sweep a coincidence packet for that event (``hops_left`` 3, age 2)
       arrives on ``rxu``, and a CDP for another node (age 2) and a CDP addressed here
       for the event arrive on ``rxd``.
     - Both forwarded packets leave with at least their age, ``LINK_ALLOW`` and their
       ticks in the node less 4, or are counted as dropped. The CDP addressed here
       raises ``CDP_NO_EVENT`` by exactly 1, and ``MATCHES``, ``EV_MULTIPLE`` and
       ``MATCH_BUSY`` do not move.
     - ``txd: forwarded coincidence ... has age below 30 after 1969 ns in the node
       (received with age 2)``
   * - ``join_waits``
     - ``txu`` held by the upstream neighbour's status and 204 words of true pairs in
       the pair FIFO. Twelve events are matched at once as senders, the first sender's
       CDP takes the FIFO above 80 %, and the pair unit fills. 0.5 us later two CDPs
       addressed here arrive on ``rxd``, then three CDPs and three true pairs for
       other nodes with age 2, and the hold is released 1.5 to 2 us later.
     - The true pairs leave with their ticks in the node in their age (63 here).
       Every CDP whose age so counted exceeds ``RETENTION`` is dropped at the head and
       counted in ``TXU_EXPIRED`` with the pair unit's own expired CDPs. The twelve
       matches and both CDPs addressed here count once each.
     - ``txu: forwarded CDP ... has age below 63 after 5267 ns in the node (received
       with age 2)``, and ``RXD_OVERFLOW`` 1
   * - ``unused_bits``
     - On ``rxd``, the CDP ``7C5B2825 3712607E 004A92F8 DCBCE99D`` for node 182, with a
       good CRC over ``W3[31:16] = 0xDCBC``, and three true pairs with ``W4`` and
       ``W5[31:16]`` nonzero.
     - On ``txu`` these bits are zero and the CRC is the one over the words sent.
     - ``txu: bad packet: nonzero unused bits in CDP W3``
   * - ``uptime_ages``
     - Four events 1.5 us apart, the first 84 ticks before the core's count of ticks
       since its last reset reaches 16,384 (1.05 ms), so that one of them is live
       across that moment whatever the time base's phase at the reset. Each is matched
       from ``rxu`` as the earlier event at age ``RETENTION`` less 8, and its partner's
       CDP arrives on ``rxd`` 6 ticks after ``RETENTION``.
     - Every event sends its CDP with its own age. ``MATCHES``, ``CDP_SENT``,
       ``EV_SENDER`` and ``CDP_NO_EVENT`` rise by 4, and ``PAIR_FORMED`` and
       ``EV_STALE`` do not move.
     - None, the case passes. It catches a survivor of release 2.2's mutant draw (see
       below).

``config_writes`` and ``collection`` pass on the RTL of release 2.1 too. Their fault is
a crossing without a synchronizer, of ``NODE`` and ``HOLD_LAPSE`` into the receivers and
of ``CTRL.collection``, ``MATCH_LIMIT``, ``RETENTION`` and ``LINK_ALLOW`` into
``clk_tx``. Such a crossing goes wrong only when a flop samples the value while it
changes, which a simulation without delays cannot produce, so the two cases check the
function of the handshakes that replace these crossings. ``config_timing`` shows the
fault itself: ``make case-config-timing`` builds release 2.1's layout from its commit
and the SDF of both final netlists, and runs the case on each with the slow corner's
delays. On release 2.2's netlist no timing check fails outside the places that are
asynchronous by design (the same rule as the stop-and-restart runs on the netlist), and
it also passes with fast-corner delays. On release 2.1's, writes of ``CTRL.collection``
close to a ``clk_tx`` edge fail 6 setup checks in the transmit lanes and writes of
``HOLD_LAPSE`` fail 2 in the ``rxd`` receiver's count of silent ticks, and the target
requires a failure in each. The writes of ``NODE`` hit no timing check on either netlist
in this run, because the receiver's filter feeds its flops only in the cycle of a good
status, so that part of the crossing is shown by sign-off's crossing check on the
synthesized netlist alone, where every new crossing must be one of the listed schemes,
and that check passed.

``make cases-before`` runs each of the other eleven cases in the four-state simulator
twice: on the RTL, where it must pass, and on the RTL of release 2.1, taken from the
release's commit, where the run must fail and its log must contain the message of the
table. A case that cannot run fails the target. CI and ``make signoff`` run it.

``uptime_ages`` answers a survivor of release 2.2's mutant draw over all modules, bit 7
of ``time_upper`` stuck at 1 in ``history.sv``. The core's 16-bit time then leaps by
16,384 ticks once every 16,384 ticks, first 1.05 ms after the core reset, and every
event live at that moment retires at once, so that a later lookup or CDP finds nothing.
No run had an event live that long after a core reset. The case passes on the RTL of
release 2.1 as well, so ``cases-before`` leaves it out, and ``make mutant-time-upper``
runs it on the mutated copy. In ``review3`` it waits for the first such moment after
power-up. ``stop_node`` resets the core, so ``review3`` runs the retirement cases ahead
of those of the transmit lanes. The core's clock stops in the earlier parts hold its
count, so the wait adds 0.36 ms of simulated time (``review3`` ends at 1.23 ms, against
0.87 ms) and about 2.5 s in Verilator (13.3 s against 10.8 s for the same seed on the
same machine).

The model changed in these ways, which apply to every run:

* A forwarded packet on either lane is held to a least age, its age received plus
  ``LINK_ALLOW`` plus its ticks in the node, and to the same sum plus 3 from above. The
  ticks are counted in ``clk_tx`` edges, which the lanes' time base follows, so a
  ``clk_tx`` absence is left out, and the way from the receive port to the TX FIFO write
  (7 link and 10 core cycles) and one tick of rounding are taken off the least age. A
  packet that crossed a disturbance is held to 50 ticks less, since it may have waited
  in a stopped receiver. In the twelve runs every other forwarded packet came out at
  least one tick above the least age. On ``txu`` the model bounded these ages only from
  below before, so a true pair sent again with age 63 after a ``clk_tx`` reset passed
  every run.
* Both sinks refuse any packet with a nonzero unused bit.
* The sensor domain counts its wait in ticks of a 100 MHz ``clk_sns``, so at a faster
  clock the block takes the wait from the first offer to beat 11 as longer than it was.
  The model moves each event's age origin by the difference at its acceptance.
* An event whose beat 11 is transferred at the last ``clk_sns`` edge before
  ``rst_sns_n`` falls is expected to count as ``EV_STALE`` with no coincidence packet,
  and a packet of it fails the run. A core reset within 10 us may find it in the
  estimator, so ``EV_RESET_LOST`` is then allowed instead. The stop-and-restart balance
  takes the events that are never published from ``EV_STALE``, since whether a reset
  near the edge after beat 11 came before it is decided behind the block's clock tree:
  with slow-corner delays a reset that the pins show after the edge can come before it
  inside.
* In ``stops`` the stop of ``clk_tx`` has both neighbours report a hold until words
  wait in both TX FIFOs, so coincidence packets can expire at the held ``txd`` head. The
  run reads ``TXD_EXPIRED`` and ``TXU_EXPIRED`` before it raises the hold and after the
  lanes are back in service, and gives the model the difference as possible expiries.
* A join that finds the pair unit full forms no pair, so the reconciliation allows
  missing own true pairs up to ``MATCH_BUSY``, as it already did for own CDPs. The
  window in which a CDP's join and a coincidence packet's lookup may race is 200 ns,
  down from 500 ns, since a join no longer waits for the pair unit.
* The reconciliation keeps what a case has told the model of ``MATCH_BUSY``, the hold
  ticks and ``STOP_TICKS``, and ``review3`` gives the model the hold and stop ticks of
  its own cases as counts.
* ``INFLIGHT[25:16]`` now counts retired events whose outcome the pair unit has not yet
  counted. Case ``core_reset_losses`` of ``resets`` expects all three such events of its
  trial inside ``INFLIGHT``, none outside.
* An index sweep no longer holds the receive FIFOs, so the trial of ``resets`` that
  queued a burst of joins in a sweep now places its core resets across a stream of CDPs
  addressed here as they arrive (23 resets, each flushing 1 to 3 joins).

The sign-off command's function checks ran on the RTL of release 2.2 in runs r30 and
r31 (``runs/r28_release_2_2.rst``). The draw takes new mutants where the repairs changed
the RTL's text.

.. list-table:: Function figures of release 2.2
   :header-rows: 1
   :widths: 14 30 56

   * - Check
     - Bar
     - Result
   * - bench
     - all runs pass
     - 12 of 12 runs pass (19 of 19 items), event interval 12 and packet interval 1
       core cycles; the runs take 57 s together in Verilator
   * - coverage
     - 90 % of lines and of branches
     - 99.07 % of lines (2,227 of 2,248), 98.04 % of branches (900 of 918)
   * - mutants, all modules
     - 26 of 30 (85 %)
     - 27 of 30 (90 %), with the ``slot_wait``, ``uptime_ages`` and
       ``skipped_start`` cases; 24 of 30 before them
   * - mutants, control logic
     - 14 of 20 (70 %)
     - 18 of 20 (90 %)

The survivors are ``ring_tx.sv`` bit 3 of ``pair_resend_distance`` and ``sync_bit.sv``
``u_tx_fifo_pair.u_read_sync`` never reset, as in release 2.1's draw, the pair unit's
holder count bit 8 and the divider valid, argued above, and ``history.sv``
``timeout_waiting``, argued in Surviving mutants.

Some statements of the interface specification are derived from the RTL, and no check
of the testbench holds them: the edges of a lookup's bin read and tag (Lookup), the
rate at which the lanes drop old packets after a ``clk_tx`` reset (Resets), the bounds
of a status packet's ``fill`` (Status packets), the pair unit's 8 records (Contention)
and the effect of a ``HOLD_TIMEOUT`` write on a holder past the new value (Roles).
``make probe-interface`` measures the first three in every bench run and judges nothing
(run r33, ``runs/r33_interface_figures.rst``): 1,550 lookups took E0 at the 4th core edge
after their commit, the fill field lay from 9 words below to 6 above the true
fill (pair) and from 6 below to 2 above (coincidence) at nominal periods, and a lane's drops came at least
5 cycles apart. The simulation has no delays, so the later edges that the interface
allows near a core edge were not seen. The
bound of an age as sent (Time and age) is the window to which the model holds own
coincidence packets and CDPs, from below in every run and from above in the runs at
nominal clock rates.
