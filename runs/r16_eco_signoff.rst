Sign-off of release 1.1
=======================

Runs r16 and r17 ran ``make signoff`` in clean clones with an empty build folder and an
empty HOME: r16 at commit 052708a, r17 at commit a898f15, which differs from it in the
ECO's clock step and in checks and documents. Each rebuilt the release layout from the
committed release scripts, checked it against the sums of release 1.0
(``eco/release.sha256``), built the ECO on it, ran the project's checks on the ECO
layout and then the whole sign-off run of ``signoff/manadora_cep_eco.toml``.

Run r16
-------

The release layout came out equal to release 1.0's, and the ECO layout equal to that
of the working build (DEF sha256 ed20f7c9, GDS d2815f79), so the flow and the ECO
repeat exactly. The project's checks on the ECO layout passed, and every check of the
sign-off run passed except ``clocks``:

.. code-block:: text

   FAIL  clocks       32 of 34 items passed, 672 s
           fail slew/func/typ_1p20V_25C: 153.03 ps (at most 150), u_ring_tx.txd_status_out[0]$_DFF_P_/CLK; 7 of 10371 pins over
           fail slew/shift/typ_1p20V_25C: 153.03 ps (at most 150), u_ring_tx.txd_status_out[0]$_DFF_P_/CLK; 7 of 10371 pins over

The 7 pins hang from one new leaf buffer of ``clk_tx`` (``eco_clkbuf_leaf_43_clk_tx_1``,
an sg13g2_buf_4 like the leaf that it copies). The ECO's clock step had made it beside
the first new register that found the near leaves full, and then gave it every later
register of ``u_ring_tx`` while it had room, however far: its nine sinks lay up to
800 um apart, from ``u_ring_tx.u_core_sync`` at the north of the lane's area to the
status counts at its south. Reset pins were already held to a leaf within 100 um of
the nearest leaf of their tree, and clock pins had been left out of that rule because
it raised the skew of ``clk_tx`` from 0.399 to 0.426 ns, within its 0.5 ns target.
The fix holds clock pins to the same 100 um (``eco/clock.tcl``, commit a898f15), which
adds three leaf buffers. On the rebuilt ECO layout ``--only clocks,frozen,goals``
passed: the worst clock slew is 103.7 ps, the skew 0.434 ns, 781 cells added and
2,208 nets rerouted.

Run r17
-------

The release layout came out equal to release 1.0's again, and the ECO layout equal to
that of the working build after the fix (DEF sha256 5c291bc9, GDS 87f14ece). The
project's checks on the ECO layout passed: the clock report at every corner and its two
bad inputs, the routed floorplan check (53.5 % utilization), the views and their bad
inputs, the shift through the eight chains, outputs known after reset on the patched RTL
and the ECO netlist, the stop-and-restart runs (``runs/stops_eco.rst``), the ECO's
equivalence with the patched RTL and its frozen table. The sign-off run ended in
SIGNOFF PASS: 30 checks passed, and lock, rebuilt, levels, faults were not applicable in a clone (no locked limits beside
it, and no committed views, partitions or planted faults). The release's lock check
passes in the working checkout.

.. code-block:: text

   N/A   lock         0 s
   PASS  design       4 s
   PASS  bench        163 s
   PASS  coverage     625 s
   PASS  mutants      2205 s
   PASS  gatesim      2038 s
   PASS  size         17 s
   PASS  equiv        347 s
   PASS  rtl          2618 s
   PASS  structure    59 s
   PASS  crossings    324 s
   PASS  frozen       634 s
   PASS  placement    371 s
   PASS  macros       1667 s
   PASS  grid         387 s
   PASS  routing      1379 s
   PASS  antenna      427 s
   PASS  power        1456 s
   PASS  ir           1985 s
   PASS  drc          5122 s
   PASS  lvs          1914 s
   PASS  corners      364 s
   PASS  parasitics   354 s
   PASS  slack        365 s
   PASS  clocks       798 s
   PASS  electrical   355 s
   PASS  sdc          834 s
   PASS  constrained  824 s
   PASS  exceptions   814 s
   N/A   rebuilt      0 s
   N/A   levels       0 s
   PASS  goals        0 s
   N/A   faults       0 s
   PASS  record       0 s
   SIGNOFF PASS

==============================  ============  ============  ============
Figure                          Release 1.0   r16           r17
==============================  ============  ============  ============
Setup slack, shift (ns)         +0.514        +0.489        +0.503
Setup slack, functional (ns)    +1.133        +1.162        +1.161
Hold slack (ns)                 +0.056        +0.056        +0.056
Clock slew, worst (ps)          66            153 (fail)    104
Clock skew, worst (ns)          0.264         0.410         0.434
Port skew (ns)                  0.053         0.139         0.370
Cells added, removed            -             778, 501      781, 501
Nets rerouted                   -             2,203         2,208
Placed cells                    59,626        59,903        59,906
Cell area (mm2)                 1.110         1.115         1.116
Wire length (m)                 3.62          3.69          3.69
Power, typical (mW)             77.1          77.4          77.4
IR drop                         0.064 %       0.064 %       0.064 %
DRC, LVS                        clean         clean         clean
Coverage, lines, branches (%)   99.0, 97.7    99.1, 97.8    99.1, 97.8
Mutants, all and control        26/30, 20/20  26/30, 20/20  26/30, 20/20
==============================  ============  ============  ============

The sign-off run took 85 minutes, most of them in DRC with the kit's extra rules, and the whole
``make signoff`` about 113 minutes.


The port skew of release 1.1 (0.370 ns) is that of the ``clk_tx`` port registers, whose
tree gained the new leaves, and stays within its bound. The clock skew of ``clk_tx`` in
the project's clock report is 0.426 ns against 0.5 ns.

Not run: ``signoff run --release`` on release 1.1, and the stop-and-restart runs with
other seeds.
