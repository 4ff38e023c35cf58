Release 2.2: repairs at the ports, laid out anew
================================================

Release 2.2 repairs the defects that release 2.1 shows at its ports (item list in the
commit messages of the merges after commit 294e6ab) and is laid out anew from RTL. Run
r28 is the working build's layouts and checks while the repairs came in. Run r29
recorded the new figures in ``runs/signoff.csv``. Run r30 ran ``make signoff`` at
commit 51c174d in a clean clone with an empty build folder and an empty HOME, and run
r31 ran ``signoff run --release`` on the working build of the same commit. Run r32 ran the
configuration crossings' case on both releases' final netlists with delays.

Defects and their cases
-----------------------

Each defect was mended where its cause lies, and each case below fails on release
2.1's RTL with the message given (``make cases-before``, run in r30), except the two
configuration cases, which a simulation without delays cannot make fail.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - Defect
     - Cause and mend
     - Case
     - Message on release 2.1
   * - Event accepted just before a sensor stop, age short by the stop
     - ``sns_if`` wrote beat 11 an edge after the pin transfer and published it an edge
       later. It now publishes at the write edge, and an event written at the first
       edge of a sensor reset carries a stale mark that ``ibuf_reader`` takes as a wait
       of 63 (``EV_STALE``).
     - ``sensor_stop``
     - own packet sent 3515 ns after its beat 11 was transferred, with age 10, where
       57.4 units passed since the first offer of its beat 0
   * - Retirement and time-out held by the pair unit
     - ``history`` cleared a bin only while fewer than two closes waited for the pair
       unit's walker places, and the time-out walker decided when it reached a slot.
       Bins now clear at ``RETENTION`` and closes follow; ``pair_unit`` stamps each
       record and decides the time-out by the holder's age at its match; ages are kept
       on 16 bits.
     - ``retire_held``, ``rated_timeouts``
     - CDPs that arrived 8 to 20 ticks after their events reached RETENTION joined
       them; a holder first matched at age 40.7, after HOLD_TIMEOUT 36, sent a time-out
       CDP
   * - Packets held in the receive FIFOs during an index sweep
     - ``drain_ctrl`` held both FIFOs while sweeping. They are now read, and the
       index reads as empty.
     - ``sweep_reads``
     - forwarded coincidence ... has age below 30 after 1969 ns in the node
   * - A CDP addressed here waiting for the pair unit holds ``rxd``
     - A second such CDP stayed at the FIFO head while the first waited for room in the
       pair unit. A join now never waits for room: it is counted in ``MATCH_BUSY`` when
       the pair unit is full.
     - ``join_waits``
     - forwarded CDP ... has age below 63 after 5267 ns in the node
   * - A receiver reset completes the packet in progress
     - ``ring_rx`` cleared its packet state at the second edge of the reset. It now
       does so from the first.
     - ``rx_reset``
     - RXU_RESET_DROP rose by 0, expected 1 for the packet that the reset cut
   * - First true pair after a ``clk_tx`` reset sent with age 63
     - The pair lane's marks followed the head, which a reset returns to the committed
       pointer. They now follow the committed pointer.
     - ``resent_age``
     - true pair sent after the clk_tx reset with age 63, expected 34.5 to 39.5
   * - Error in a re-alignment's word not counted
     - ``ring_rx`` discarded the word in the old lane and the bytes the re-alignment
       skipped. Both are now judged.
     - ``realign_errors``
     - RXU_FRAME_ERR rose by 1, expected 2
   * - Forwarded CDPs and true pairs keep their unused bits
     - ``ring_fwd`` copied the words as received. It now writes the unused bits as zero.
     - ``unused_bits``
     - txu: bad packet: nonzero unused bits in CDP W3
   * - ``STATUS.stop_node`` apart from the lanes' relayed stop
     - ``flow_ctrl`` kept its own copy from the status mailbox. Both fields now come
       from the lanes through one mailbox.
     - ``stop_node``
     - STATUS reads ring_stop 1 stop_node 0, the lanes send stop 1 stop_node 360
   * - ``NODE``, ``HOLD_LAPSE`` and ``CTRL.collection`` used unsynchronized
     - Static crossings under a rule that does not stop the receivers or the lanes'
       hold. Handshakes now carry ``NODE`` and ``HOLD_LAPSE`` to the receivers and
       ``CTRL.collection``, ``MATCH_LIMIT``, ``RETENTION`` and ``LINK_ALLOW`` to the
       lanes; the crossing check passes them as synchronizers and qualified data.
     - ``config_writes``, ``collection``, ``config_timing``
     - the first two pass on release 2.1 without delays; ``config_timing`` fails 8
       setup checks in ``u_ring_tx`` and ``u_ring_rxd`` on release 2.1's netlist with
       delays (run r32)
   * - A received packet published behind a stopped receive clock
     - Found with the sweep repair: ``ring_rx`` stepped its published pointer an edge
       or more after the commit. It now publishes at the commit edge and drops and
       counts a packet that the first edge of a reset would commit.
     - ``rx_stop_publish``
     - sent on txd with age 6 after 1483 ns in the node, received with age 2, at least
       22 expected

Layouts of the working build
----------------------------

The first layout, on the netlist with the sensor repair alone (commit 68c25e4), stopped
in the placement step's own check:

.. code-block:: text

   Error: place.tcl, 77 2 clock gates stand more than 50 um from the centroid of their
   flops, such as u_div_x.u_operand_gate.u_cell (59.0 um), u_ring_tx.u_pair_capture_gate.u_cell (92.1 um)

A placement written before that check, on the netlist with the receiver repairs too,
showed the cause. The 32 flops of ``u_ring_tx.u_pair_capture_gate`` span 35 to 735 um
in x and 321 to 551 um in y, around the pair FIFO (10 to 712 by 351 to 488 um), and the
51 flops of ``u_tx_fifo_coin.u_write_gate`` lie around the coincidence FIFO. Their
centroids fall inside the macros, so the gates were moved there and legalized to the
nearest row, 71 and 109 um away. Commit 4b61004 moves a centroid that falls inside a
macro or its 20 um of cut rows to the nearest edge of that area, both for the move and
for the check. On the same placement the check then reads 235 gates within 50 um, the
farthest 16.8 um.

The layout of the merged repairs without the retirement and receiver publication
repairs filled 53.94 % after routing. The final RTL (from commit 22c464d on; the later
commits change the testbench, the checks and the documents) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Synthesized cells, registers
     - 41,171, 10,388
     - 42,664, 10,624
   * - Clock gates
     - 231
     - 233
   * - Standard-cell area, routed
     - 1.0804 mm2
     - 1.1111 mm2
   * - Utilization after routing
     - 53.23 % (53.09 % without spare cells)
     - 54.05 % (53.91 % without spare cells)
   * - Router violations
     - 0
     - 0
   * - Setup slack, slow corner
     - +1.276 ns (shift), +0.979 ns (functional)
     - +0.242 ns (shift), +1.071 ns (functional)
   * - Hold slack, fast corner
     - +0.051 ns
     - +0.058 ns
   * - Insertion delay, slow corner
     - clk_core 1.946 ns, others 1.069 to 1.407 ns
     - clk_core 2.110 ns, others 1.187 to 1.641 ns
   * - Skew, slow corner
     - clk_core 0.174 ns, others up to 0.099 ns
     - clk_core 0.127 ns, others up to 0.120 ns
   * - Reset release spread, slow corner
     - up to 0.799 ns
     - up to 0.989 ns (``clk_tx``)
   * - Power, typical corner, sustained workload
     - 40.85 mW
     - 42.54 mW

The repairs add 236 registers and 1,500 cells, most of them in the configuration
handshakes of the receivers and the lanes, the relayed stop mailbox, the pair unit's
stamps and the history's 16-bit time base. The outline, pins and die area stay those of
release 2.0, as the chip's abstract and the die-area limit require, so the routed
layout fills 1.0 point more than the 53 % for which the outline was derived. The router
ended with no violation and every slack is met, and the floorplan check now holds the
routed layout within 0.3 points of 54.0 % (commit 066e002; its bad input upsizes 400
buffers to 54.5 %).

The worst setup slack is in shift mode: ``por_n`` reaches the pair lane's read pointer
through the scan-mode reset bypass, the ``clk_tx`` reset tree and the pointer's reload
from the committed pointer, 7.71 ns against the bound of one core period (8.333 ns)
that the shift constraints give the reset inputs. The functional mode's worst is
+1.071 ns.

With the configuration handshakes in place no gate enable takes a flop of the
configuration bank from another clock, so commit 4ab6b56 dropped the bank's exemption
from the gate enable check, and the placement step passes with 233 gates.

Checks of the working build
---------------------------

A sign-off run of ``crossings``, ``structure``, ``size``, ``constrained`` and
``exceptions`` on the layout of the merged repairs passed every item, the new crossings
(the receiver and lane configuration handshakes, the relayed stop mailbox, the
receivers' packet counts) among them:

.. code-block:: text

   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  crossings    42 of 42 items passed, 60 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  constrained  19 of 19 items passed, 326 s

The first run of the function checks on the final RTL (commit 4ab6b56) failed the mutant
bar of all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 504 s
           fail all: 80 % (at least 85), 24 of 30 caught

Of its survivors, three were new. ``sns_if.sv`` bit 0 of the port wait written to input
buffer slot 13, ``history.sv`` bit 7 of ``time_upper`` stuck at 1, and ``ring_rx.sv``
bit 1 of the skipped byte in the 0x9C compare each got a case (``slot_wait``,
``uptime_ages``, ``skipped_start``) and a make target that runs it on a one-line copy
of the RTL (``make mutant-cases``). The control survivor of ``timeout_waiting`` stays
argued in the verification plan: its window is one cycle of the drain, and the interface
fixes neither the drain's latency nor the cycle at which an age is reached, so no port
check separates it. The second run (commit 8562ce3) passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 365 s

with 99.07 % of lines, 98.04 % of branches, 27 of 30 mutants over all modules and 18 of
20 in control logic.

The project's checks on the working layout found three faults of the checks, each
mended before run r30:

* The scan shift run compared file dates and stopped when a placement rerun with an
  equal database left the chain listing newer than the unchanged final netlist. It now
  holds the listing to the netlist by the flops it names (commit 3dd33e0).
* The stop-and-restart run's bad input edited a line of ``ring_rx.sv`` that the receiver
  repairs had rewritten, so the copy equalled the RTL (commit bd9b5a5).
* With slow-corner delays and seed 2, the stop-and-restart balance found one accepted
  event unaccounted for: a sensor reset fell within the clock tree's delay of the edge
  after beat 11, the block counted the event as ``EV_STALE`` and the bench, from the
  pins, expected its packet. The balance now takes such events from ``EV_STALE``.

A sweep of the twelve runs with seeds 2 to 13 and of ``review3`` with seeds 1 to 96
passed, once ``resent_age`` was allowed up to three batches of pairs to find word 1 of a
pair right behind another (seed 76 found none in one batch).

Recorded figures
----------------

Run r29 ran ``signoff run --record`` on ``bench``, ``size``, ``placement``,
``routing``, ``power``, ``slack``, ``constrained``, ``exceptions`` and ``goals`` of the
working layout, and every check passed:

.. code-block:: text

   figures: synth_cells=42664 cell_area_um2=1.1111e+06 wire_length_um=3.6968e+06
   power_mw=42.542 setup_slack_ns=0.24248 hold_slack_ns=0.058384 timed_endpoints=51010
   exceptions=20 excepted_endpoints=14952 die_area_um2=3.8992e+06 die_aspect=1.246

Sign-off
--------

Before any flow script changed, ``make release-layout-2.1`` built release 2.1's layout
from its commit in a work tree under ``build/releases``. Its DEF and GDS equal run r26's
sums, so this machine and its tools rebuild the released layout.

Run r30 ran ``make signoff`` at commit 51c174d in a clean clone with an empty build
folder and an empty HOME, at 8 threads, in 54 minutes. Its final DEF and GDS equal the
working build's and are release 2.2's sums in ``scripts/releases.txt``:

.. code-block:: text

   2638c4559a40db0800073037f0cd884b8b68c71be18b7dbaee0935f56363f9a3  manadora_cep.def
   57bec92842cb29e108afda8ab4a276b034f88e0c718ce1b510f5c0066e60bde5  manadora_cep.gds

The project's checks passed with their bad inputs: the clock report, the routed
floorplan, the placement clocks, gate enables and gate placement, the views, scan shift
(10,624 flops on 8 chains), outputs known after reset on the RTL and the netlist, the
five mutant cases, the eleven cases against release 2.1's RTL, and nine stop-and-restart
runs (seeds 1 and 2; the RTL, the final netlist at zero delay and with slow- and
fast-corner SDF; seed 1 also with undrained core stops), with nothing unaccounted for
and 23 core cycles at worst back in service. The sign-off run then passed every check
that applies:

.. code-block:: text

   PASS  crossings    42 of 42 items passed, 104 s
   PASS  slack        39 of 39 items passed, 292 s
   PASS  lvs          13 of 13 items passed, 606 s
   PASS  power        7 of 7 items passed, 684 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  rtl          7 of 7 items passed, 2240 s
           note: not a full proof: 122 of 34273 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2249 s
   PASS  gatesim      24 of 24 items passed, 2684 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS manadora_cep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC ran the kit's 862 rules, its extra rules included, with no marker. The lock check
is not applicable in a clone without the locked limits beside it.

Run r31 ran ``signoff run --release`` on the working build, whose DEF and GDS are the
same, with the locked limits beside it, beside run r30 and ``make all``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 639 s
   PASS  gatesim      24 of 24 items passed, 2604 s
   SIGNOFF PASS manadora_cep: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the DRC runs the kit's 590 rules without its extra rules, which run r30
ran. Both runs give power 42.54 mW, setup +0.242 ns (shift) and +1.071 ns
(functional), hold +0.058 ns, clock slew 74 ps, port skew 0.047 ns, a static drop of
0.057 %, 53,379 placed instances, 99.07 % of lines and 98.04 % of branches covered, and
27 of 30 and 18 of 20 mutants caught.

``make ci`` passed 19 of 19 steps in 8 minutes in a clean clone with an empty HOME at
commit 1f23373, beside run r30. ``make all`` on the working build gave the views, the
picture, the spare table and the density table of release 2.2.

Configuration crossings on the netlists
---------------------------------------

The two configuration cases pass on release 2.1's RTL, since a simulation without delays
never samples a value while it changes. Run r32 (commit 206ff79, ``make
case-config-timing`` on the working build) ran the case ``config_timing``, 600 writes of
``CTRL.collection`` and ``NODE`` at random phases of ``clk_tx`` and ``clk_rxu`` and 1,000
writes of ``HOLD_LAPSE`` that end a hold on both receivers, on the final netlists of both
releases with the slow corner's delays. Release 2.1's layout was
built from its commit with sums equal to run r26's, and its SDF written by its own flow.

.. code-block:: text

   release 2.2: timing checks: 384 before por_n rose, 411 at synchronizer first stages,
                0 at reset synchronizers, 0 at register port flops, 0 elsewhere
   release 2.1: timing check: ... u_ring_tx.pair_read_pointer[7]$_DFFE_PP_ ... $setup
                timing check: ... u_ring_tx.cnt_gray[79]$_DFFE_PP0P_ ... $setup
                timing check: ... u_ring_tx.txu_data[29]$_DFF_PP1_ ... $setup
                timing check: ... u_ring_rxd.silent_ticks[2]$_DFFE_PP_ ... $setup
                timing checks: 529 before por_n rose, 232 at synchronizer first stages,
                0 at reset synchronizers, 0 at register port flops, 8 elsewhere

In release 2.1 ``CTRL.collection`` reaches the lane's pair send decision and the hold
tick count in every ``clk_tx`` cycle, and writes close to an edge fail the setup checks of
the flops behind them and of the pair FIFO's address. ``HOLD_LAPSE`` reaches each
receiver's lapse compare in every cycle, and two writes failed the setup checks of
``u_ring_rxd.silent_ticks``. Release 2.2's lanes take the value
from the handshake's copy, and the case also passed with fast-corner delays. The writes
of ``NODE`` failed no timing check on either netlist: the receiver's stop filter feeds its
flops only in the cycle of a good status, and 300 writes gave no hit. That part rests on
the crossing check of runs r30 and r31.

Run r30 predates the target, which ``make signoff`` now runs after the mutant cases. ``make
ci`` passed 19 of 19 steps again in a clean clone at commit fabd9b9, and at 206ff79.

Not run
-------

No ECO or change in metal alone; releases 1.0, 1.1 and 2.0 rebuilt from their commits;
release 2.1's own ``make signoff`` (its layout was rebuilt and compared by sum); the
stop-and-restart runs at the typical corner; power at other workloads; the figures of
the clock gating table derived again for the repaired RTL (the counts were updated).
