ECO of the stop fields
======================

Run r15 takes the routed layout of release 1.0 (run r14, DEF sum 382e8ac7) to the
layout of release 1.1, whose RTL change is described in the specification, section
"Stop fields in release 1.1". The change is applied as a functional ECO by the scripts
in ``eco/``, driven by ``make eco-gds``. The release's RTL, scripts and database stay
as they are. The figures below are those of the final RTL patch (``eco/rtl.patch``,
sha256 11f1b63be71f7829178ef33f6b9a0c07729fa7e808675291d29fbf50f7304270). The
stage was first built and proved on an early version of the patch, and the faults
found on the way are kept below.

Patch
-----

Synthesis of the patched RTL with the release's settings gives 49,467 cells and
10,371 registers, against 49,338 and 10,314 for the release: 78 registers more and
21 fewer.

=====================  =====  =======================================================
Unit                   Flops  Registers
=====================  =====  =======================================================
``u_ring_tx``          +51    relayed stop, hops, node and lapse count, local stop and
                              node, core-alive watch, relay handshake and
                              ``relay_open``, core and relay synchronizers, status
                              counts ``txd_status_out`` and ``txu_status_out``
``u_ring_rxu``         +23    relay mailbox with its acknowledge synchronizer, and the
                              synchronizer of the ``rst_tx_n`` pin
                              (``g_mailbox.u_tx_reset_sync``)
``u_flow_ctrl``        +4     alive toggle and ``core_alive``, synchronizer of the
                              lanes' relayed stop
``u_flow_ctrl``        -21    lapse count, relayed stop and hops, stop hops
=====================  =====  =======================================================

A root is a register's data, reset or clock pin, an output port or an SRAM pin. Roots
are compared by simulation over 8,192 vectors, with leaves named by register, port
and SRAM pin, and z3 then proves every root that simulation leaves unchanged in the
touched units (16,472 proved, 16 not proved and so rebuilt, all in the status
mailbox of ``u_ring_rxu``). A new cone takes a net of the layout in place of a gate
only once z3 has proved the two equal (5,417 pairs asked, 247 nets and 72 tree
inputs taken), and a register joins only clock and reset nets proved equal to its
own. 173 roots of existing registers changed, among them the reset pins of 22
registers (the ``fill`` counts of both TX FIFOs, which only ``por_n`` now clears,
``local_stop`` of ``u_flow_ctrl``, and ``waiting`` and ``loading`` of the status
mailbox, now cleared by ``arst_n``). 635 gates and ties are copied with the prefix
``eco_``, so the patched synthesis adds 713 cells in the changed cones with the 78
registers, before repair. 501 release cells are removed (464 gates, 21 registers, 9
buffers and 7 tie cells), listed in ``build/eco/cones/removed.txt``.

Tie-low fault
~~~~~~~~~~~~~

The first layout, on the early patch, failed the equivalence check at the status
mailbox of ``u_ring_rxu``:

.. code-block:: text

   equivalence: FAIL, the netlist differs from the RTL: the designs differ at txd_data[10] in frame 23
   failing: u_ring_rxu.g_mailbox.waiting$_DFFE_PP_:data, u_ring_rxu.g_mailbox.relay_waiting$_DFFE_PP0P_:data

The receiver's good-status signal needs a CRC match, which random vectors never hit,
so it simulated as a constant and the patch tied it low. Constants now come only from
tie cells, and every root of each stage's netlist is proved equal to the patched
netlist by z3 (33,394 roots after the clock stage and again after the final stage), so
that such a fault stops the stage. The equivalence check then passed.

Placement fault
~~~~~~~~~~~~~~~

On the final patch the placement step stopped on a net that no longer existed:

.. code-block:: text

   Error: place.tcl, 177 no net net19436
   (build/eco/cones/patch.txt:1942: choose {eco_044070} B {{net19393} {net19436}})

A reset input of a new cone may take any layout net proved equal to its own, and
the patch lists them all so that placement can take the nearest. Two of the
candidates (``net19436`` and ``net14079``) were outputs of repair buffers whose
loads all lay in the dead logic, so the sweep removed the buffers and their nets.
The early patch had left no such candidate dead. The cone step now writes the nets
that it deletes to ``build/eco/cones/deleted_nets.txt``, and placement passes over
those candidates, while any other missing net still stops it.

Layout
------

Every release cell is locked while the new cells are legalized, so no release cell
moved. Timing was judged at placement, with the release's estimates, on the paths
through the new cells, before and after their repair:

==================  =============  ============
Touched paths (ns)  Before repair  After repair
==================  =============  ============
setup, slow         +0.297         +1.289
hold, slow          +0.270         +0.270
setup, fast         +4.861         +5.267
hold, fast          +0.090         +0.084
==================  =============  ============

New registers, and existing ones whose reset changed, join the nearest leaf of
their clock and reset trees that has room for a load. On the early patch some
registers reset by ``por_n`` of ``clk_tx`` were joined to leaves up to 1 mm away,
because the near leaves were full and a new leaf was only made when every leaf of
the tree was full. The final patch did the same to the ``fill`` counts of the TX
FIFOs, whose ``por_n`` leaves were full after ten joins: the other nine went to
``u_cfg_regs`` leaves 280 to 440 um away. A reset leaf with room is now taken only
within 100 um of the nearest reset leaf of all, and otherwise a new leaf buffer is
hung beside the nearest one from the first net above it with room. The longest
reset join fell to 231 um, and the release spread of the ``tx`` domain to 0.727 ns
(0.961 ns on the early patch). The same rule on the clock pins raised the skew of
``clk_tx`` from 0.399 to 0.426 ns at the slow corner, so clock pins keep the
nearest leaf with room. 21 leaf buffers were added in all.

The new registers join their clock's chains behind the nearest flop, with no cut
between a synchronizer's stages, and the scan enable comes from the nearest leaf of
its tree. Repair covers only the touched nets: the release's cells and untouched
nets are held by ``dont_touch`` during repair, which added 60 cells.

.. code-block:: text

   eco placement: 713 new cells, 136274 fill cells taken out, release cells moved 0
   roots compared 33394, differ 0, open 0, proved equal by z3 33394, registers unmatched 0
   equivalence: pass, build/eco/final/manadora_cep.v
   scan shift: pass, 10371 flops on 8 chains
   clock report: pass
   floorplan check: pass

Results
-------

Flow figures are the router's extraction after fill, as the release's final stage
writes them in ``slack.tsv``. Cells and nets are counted against the release's DEF.
Clock figures for release 1.0 are those of run r13 in the README.

==================================  ============  ============
Figure                              Release 1.0   ECO (r15)
==================================  ============  ============
Setup WNS, slow corner (ns)         +1.395        +1.322
Setup WNS, fast corner (ns)         +3.174        +3.172
Hold WNS, slow corner (ns)          +0.275        +0.268
Hold WNS, fast corner (ns)          +0.078        +0.078
Setup and hold TNS, both corners    0             0
``clk_tx`` setup, slow corner (ns)  +4.236        +4.151
``clk_tx`` hold, fast corner (ns)   +0.144        +0.087
Routing DRC, antenna violations     0, 0          0, 0
Cells added, removed                -             778, 501
Cells resized, moved                -             0, 0
Nets rerouted                       -             924
Fill cells removed, added, resized  -             2040, 1849, 368
Cell and macro area (um2)           2,026,381     2,032,084
Utilization, floorplan check        53.3 %        53.5 %
==================================  ============  ============

The 778 cells added are the 78 new registers and 700 ``eco_`` cells (copied gates,
ties, leaf buffers and repair buffers). Nets rerouted counts the release's nets
whose wiring differs: 533 of them changed pins, and the router moved 391
neighbours. 778 nets are new, and 501 went with the removed cells. The fill cells
are placed anew after routing, as in the release, and differ only around the new
cells. The final DEF's sha256 begins ed20f7c9, the GDS's d2815f79.

======================  ========  =====================================
Step                    Time (s)  Work
======================  ========  =====================================
``eco-synth``           26        synthesis of the patched RTL
``eco-cones``           174       comparison, proofs, patch, sweep
``eco-place``           5         placement of 713 cells
``eco-clock``           78        trees (most of it the proof of roots)
``eco-scan``            4         chains
``eco-repair``          20        repair at both corners
``eco-route``           18        global and detailed routes, antennas
``eco-final``           96        fill, checks, SPEF, proof of roots
``eco-gds``             15        GDS merge
``eco-equivalence``     24        equivalence with the patched RTL
``eco-clock-report``    292       timing views, clock report
``eco-scan-shift``      7         shift through the eight chains
floorplan check         55        routed floorplan check on the ECO
======================  ========  =====================================

The clock report (``make eco-clock-report``, timing views made anew from the ECO's
layout) passes at every corner. For release 1.0 the README gives run r13's figures,
for the clocks other than ``clk_core`` and for the domains only as the worst of them.

==============================  ============  ============  ============
Slow corner (ns)                Release 1.0   Early patch   Final patch
==============================  ============  ============  ============
``clk_core`` insertion, skew    1.79, 0.19    1.793, 0.207  1.793, 0.207
``clk_tx`` insertion, skew      -, 0.08 or    -, 0.234      1.315, 0.399
                                less
``clk_rxu`` skew                0.08 or less  0.081         0.078
Reset release spread, ``core``  -             -             0.654
Reset release spread, ``tx``    0.89 or less  0.961         0.727
Reset release spread, ``rxu``   0.89 or less  0.616         0.960
Reset release spread, ``rxd``   0.89          0.883         0.882
==============================  ============  ============  ============

The skew of ``clk_tx`` grew with the 51 new registers of ``u_ring_tx``, which found
every leaf of that tree full and hang from new leaf buffers. It stays within its
target (0.5 ns) with 0.1 ns to spare. Which sinks set it was not looked into. The ``rxu`` spread grew with the 23 new registers of
``u_ring_rxu`` and also stays within its target (1.5 ns).

The routed floorplan check passes at 53.48 % (cells 1,115,466 um2 and macros
916,618 um2 over the core less the keep-out), the top of its window (52.5 to
53.5 %). About 800 um2 of cells remain before it fails, so a larger change would
need cells taken out elsewhere.

After run r15
-------------

Sign-off run r16 found one new ``clk_tx`` leaf of this layout with 153 ps of clock slew
at the typical corner, because clock pins were not held to the 100 um rule above. The
clock step now holds them to it, which adds three leaf buffers (781 cells added in
all) and gives the ECO layout of run r17 (DEF sha256 5c291bc9). Its figures are in
``runs/r16_eco_signoff.rst``.

Not run
-------

The sign-off run of the ECO is not run here. The stop-and-restart runs, the
four-state reset check and the testbench were not run on the ECO's netlist.
