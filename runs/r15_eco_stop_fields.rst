ECO of the stop fields
======================

Run r15 takes the routed layout of release 1.0 (run r14, DEF sum 382e8ac7) to the
layout of release 1.1, whose RTL change is described in the specification, section
"Stop fields in release 1.1". The change is applied as a functional ECO by the scripts
in ``eco/``, driven by ``make eco-gds``. The release's RTL, scripts and database stay
as they are.

Patch
-----

Synthesis of the patched RTL with the release's settings gives 71 registers more and
21 fewer. The cones of the changed roots are copied from that netlist into the routed
database, and the logic that the change leaves without loads is swept.

=====================  =====  =======================================================
Unit                   Flops  Registers
=====================  =====  =======================================================
``u_ring_tx``          +46    relayed stop and lapse count, local stop and node,
                              core-alive and core-reset synchronizers, relay mailbox
``u_ring_rxu``         +21    relay mailbox with its acknowledge synchronizer
``u_flow_ctrl``        +4     alive toggle, synchronizer of the lane's relayed stop
``u_flow_ctrl``        -21    lapse count, relayed stop and hops, stop hops
=====================  =====  =======================================================

A root is a register's data, reset or clock pin, an output port or an SRAM pin. Roots
are compared by simulation over 8,192 vectors, with leaves named by register, port
and SRAM pin, and z3 then proves every root that simulation leaves unchanged in the
touched units (16,512). A new cone takes a net of the layout in place of a gate only
once z3 has proved the two equal (5,351 pairs asked, 168 nets and 47 tree inputs
taken), and a new register joins only clock and reset nets proved equal to its own.
133 roots changed. 501 gates are copied with the prefix
``eco_``, and 392 release cells are removed (362 gates, 21 registers, 7 tie cells and
2 buffers), listed in ``build/eco/cones/removed.txt``.

The first layout failed the equivalence check at the status mailbox of
``u_ring_rxu``:

.. code-block:: text

   equivalence: FAIL, the netlist differs from the RTL: the designs differ at txd_data[10] in frame 23
   failing: u_ring_rxu.g_mailbox.waiting$_DFFE_PP_:data, u_ring_rxu.g_mailbox.relay_waiting$_DFFE_PP0P_:data

The receiver's good-status signal needs a CRC match, which random vectors never hit,
so it simulated as a constant and the patch tied it low. Constants now come only from
tie cells, and every root of each stage's netlist is proved equal to the patched
netlist by z3 (33,373 roots after the clock stage and again after the final stage), so
that such a fault stops the stage. The equivalence check then passed.

Layout
------

Every release cell is locked while the new cells are legalized, so no release cell
moved. Timing was judged at placement, with the release's estimates, on the paths
through the new cells, before and after their repair:

==================  =============  ============
Touched paths (ns)  Before repair  After repair
==================  =============  ============
setup, slow         +0.315         +1.437
hold, slow          +0.358         +0.358
setup, fast         +4.868         +5.330
hold, fast          +0.108         +0.108
==================  =============  ============

New registers join the nearest leaf of their clock and reset trees that has
room for a load. Where every leaf of a tree is full, a new leaf buffer is hung from
the first net above it with room, which happened 11 times. Some registers reset by
``por_n`` of ``clk_tx`` are up to 1 mm from the nearest register of that tree, since
that domain's registers sit beside the FIFOs. The new registers join their clock's
chains behind the nearest flop, with no cut between a synchronizer's stages, and the
scan enable comes from the nearest leaf of its tree. Repair covers only the touched
nets: the release's cells and untouched nets are held by ``dont_touch`` during
repair, which added 40 cells. 999 nets lost their wires and were routed again.

.. code-block:: text

   eco placement: 572 new cells, 136274 fill cells taken out, release cells moved 0
   roots compared 33373, differ 0, open 0, proved equal by z3 33373, registers unmatched 0
   equivalence: pass, build/eco/final/manadora_cep.v
   scan shift: pass, 10364 flops on 8 chains
   clock report: pass

Results
-------

Flow figures are the router's extraction after fill, as the release's final stage
writes them in ``slack.tsv``. Clock figures for release 1.0 are those of run r13 in
the README.

==================================  ============  ============
Figure                              Release 1.0   ECO (r15)
==================================  ============  ============
Setup WNS, slow corner (ns)         +1.395        +1.393
Setup WNS, fast corner (ns)         +3.174        +3.173
Hold WNS, slow corner (ns)          +0.275        +0.279
Hold WNS, fast corner (ns)          +0.078        +0.079
clk_tx setup, slow corner (ns)      +4.236        +4.120
clk_tx hold, fast corner (ns)       +0.144        +0.123
Routing DRC, antenna violations     0, 0          0, 0
Cells added, removed                -             612, 392
Cells resized, moved                -             0, 0
Nets rerouted                       -             775
Fill cells removed, added, resized  -             1735, 1564, 286
Design area (um2)                   2,026,381     2,031,182
Utilization, floorplan check        53.3 %        53.5 %
==================================  ============  ============

Nets rerouted counts the release's nets whose wiring differs: 424 of them changed
pins, and the router moved 351 neighbours. 612 nets are new, and 392 went with the
removed cells. The fill cells are placed anew after routing, as in the release, and
differ only around the new cells.

======================  ========  =====================================
Step                    Time (s)  Work
======================  ========  =====================================
``eco-synth``           23        synthesis of the patched RTL
``eco-cones``           146       comparison, proofs, patch, sweep
``eco-place``           5         placement of 572 cells
``eco-clock``           107       trees (most of it the proof of roots)
``eco-scan``            6         chains
``eco-repair``          22        repair at both corners
``eco-route``           18        global and detailed routes, antennas
``eco-final``           90        fill, checks, SPEF, proof of roots
``eco-gds``             18        GDS merge
``eco-equivalence``     28        equivalence with the patched RTL
``eco-clock-report``    232       timing views, clock report
``eco-scan-shift``      8         shift through the eight chains
======================  ========  =====================================

The clock report (``make eco-clock-report``, timing views made anew from the ECO's
layout) passes at every corner. For release 1.0 the README gives run r13's figures,
for the clocks other than ``clk_core`` and for the domains only as the worst of them.

==============================  ============  ============
Slow corner (ns)                Release 1.0   ECO (r15)
==============================  ============  ============
``clk_core`` insertion, skew    1.79, 0.19    1.793, 0.207
``clk_tx`` skew                 0.08 or less  0.234
``clk_rxu`` skew                0.08 or less  0.081
Reset release spread, ``tx``    0.89 or less  0.961
Reset release spread, ``rxu``   0.89 or less  0.616
Reset release spread, ``rxd``   0.89          0.883
==============================  ============  ============

The skew of ``clk_tx`` and the spread of its reset grew with the new registers of
``u_ring_tx``, which sit between the lanes' logic and the FIFOs, while that domain's
registers reset by ``por_n`` stand beside the FIFOs: the longest such reset join is
about 1 mm of wire. Both stay within their targets (0.5 and 1.5 ns).

Two builds from the same inputs, one in a fresh folder, gave the same DEF and GDS. The
routed floorplan check passes at 53.5 %, the top of its window (52.5 to 53.5 %), so a
larger patch would need cells taken out elsewhere.

Not run
-------

The sign-off run of the ECO is not run, as its configuration (limits, ``[frozen]``
table) is not written yet. The stop-and-restart runs, the four-state reset check and
the testbench were not run on the ECO's netlist. The testbench patch is empty.
