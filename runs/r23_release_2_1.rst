Release 2.1: spare cells and sign-off
=====================================

Run r23 rebuilt release 2.0 from its commit, laid out release 2.1 with spare cells
twice (before and after the review of the spare cells), and recorded the figures of
the second layout in ``runs/signoff.csv``. Runs r24 and r25, ``make signoff`` in a
clean clone and ``signoff run --release`` on the working build, were cut off by a
shutdown of the machine before their verdicts. Run r26 ran ``make signoff`` at commit
3888c8c in a clean clone with an empty build folder and an empty HOME, and run r27 ran
``signoff run --release`` on the working build, rebuilt from the same commit's flow.

Release 2.0 rebuilt
-------------------

Before any flow script changed, ``make release-layout-2.0`` made a work tree of commit
e0ab08b under ``build/releases`` and built its layout to GDS at 8 threads in 3 minutes
33 seconds. Both files equal run r21's:

.. code-block:: text

   build/releases/2.0/build/flow/final/manadora_cep.def: OK
   build/releases/2.0/build/flow/final/manadora_cep.gds: OK

Its clock report, run in the same work tree, gives the release 2.0 column of the table
at the end.

First layout with spare cells
-----------------------------

The spare cells were placed by ``flow/spare_cells.tcl`` at every point of a 320 um grid
clear of the macros' halos and the keep-out (20 of 35 points), and each group's flops
took the clock of most of the 16 flops around it. The routed layout filled 53.26 % of
the core less the keep-out (53.13 % without the 5,080 um2 of spare cells). A sign-off
run of the logic and timing checks on it passed every one:

.. code-block:: text

   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  crossings    40 of 40 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 357 s
   PASS  slack        39 of 39 items passed, 358 s
   PASS  clocks       34 of 34 items passed, 656 s
   PASS  constrained  19 of 19 items passed, 656 s
   PASS  rtl          7 of 7 items passed, 853 s
           note: not a full proof: 122 of 33563 compare points rest on 20000 random cycles

``equiv`` proved every point, so the spare flops, which feed no output and no compared
register, need no setting in the configuration. The review of this layout (design
review, rows S1 to S6) found the floorplan check failing on the spare flops (fixed
before the review ended), the link and sensor clocks served by one or two groups each,
no bound at 53.3 %, and no diode for a change in metal.

Second layout
-------------

The second flops of the groups now go first to the clocks other than ``clk_core``, each
group carries an antenna diode, and the routed floorplan check fails above 53.3 %.
The distance from each clock's flops to the nearest spare flop of that clock, from the
placement step's log:

.. csv-table::
   :header: "Clock", "First layout: spare flops, median, 90 %", "Second layout: spare flops, median, 90 %"
   :widths: 20, 40, 40

   "``clk_core``", "30, 185 um, 349 um", "20, 185 um, 352 um"
   "``clk_rxd``", "2, 1,092 um, 1,298 um", "6, 296 um, 596 um"
   "``clk_rxu``", "2, 257 um, 478 um", "5, 214 um, 377 um"
   "``clk_sns``", "4, 555 um, 999 um", "5, 422 um, 722 um"
   "``clk_tx``", "2, 530 um, 986 um", "4, 352 um, 736 um"

The routed layout fills 53.23 % (53.09 % without the 5,189 um2 of spare cells). The
project's checks passed on it with their bad inputs (placement clocks, gate enables,
gate placement, floorplan at placement and after routing, clock report), and a sign-off
run of ``bench``, ``size``, ``placement``, ``slack``, ``exceptions``, ``constrained``,
``power``, ``routing``, ``parasitics`` and ``corners`` with ``--record`` wrote release
2.1's figures to ``runs/signoff.csv``. The kit's density deck on its GDS (``make
density-report``) gives the densities in the integration notes: every metal layer and
Activ under its global minimum without fill, and TopMetal2 at zero.

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures are those of run r21 and of the clock report on its rebuilt
layout; release 2.1's are those of the second layout, whose DEF and GDS run r24
rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Synthesized cells, registers
     - 41,171, 10,388
     - 41,171, 10,388
   * - Placed instances
     - 51,063
     - 51,579 (340 spare cells)
   * - Standard-cell area, routed
     - 1.0755 mm2
     - 1.0804 mm2 (5,189 um2 spare)
   * - Utilization after routing
     - 53.10 %
     - 53.23 % (53.09 % without spare cells)
   * - Setup slack, slow corner
     - +0.755 ns (shift), +1.184 ns (functional)
     - +1.276 ns (shift), +0.979 ns (functional)
   * - Hold slack, fast corner
     - +0.057 ns
     - +0.051 ns
   * - Insertion delay, slow corner
     - clk_core 1.915 ns, others 1.230 to 1.452 ns
     - clk_core 1.946 ns, others 1.069 to 1.407 ns
   * - Skew, slow corner
     - clk_core 0.131 ns, others up to 0.111 ns
     - clk_core 0.174 ns, others up to 0.099 ns
   * - Gates' flops against their clock's mean, slow corner
     - -0.069 to +0.054 ns
     - -0.081 to +0.082 ns
   * - Spare flops against their clock's mean, slow corner
     - none
     - -0.030 to +0.034 ns
   * - Reset release spread, slow corner
     - up to 0.806 ns
     - up to 0.799 ns
   * - Power, typical corner, sustained workload
     - 41.08 mW
     - 40.85 mW

The trees are built by the same script as release 2.0's, with the spare flops as free
sinks and a placement that differs around the spare groups. ``clk_rxd`` now arrives
0.38 ns earlier and ``clk_sns`` 0.18 ns later at the slow corner, and ``clk_core``'s skew
rose by 0.04 ns. The trees were not analysed further. Every figure stays inside its
limit, and the integration notes give the new insertion delays.

Sign-off of release 2.1
-----------------------

A first ``make signoff`` at commit 17d7610, in a clean clone, stopped at the scan shift
run: its count of the flops that must stand on a chain took in the 40 spare flops,
which stand outside the chains by design. Commit 3888c8c leaves the spare flops out of
that count; the chains, the layout and every other check are unchanged.

Run r24 ran ``make signoff`` at commit 3888c8c in a clean clone with an empty HOME. Its
DEF and GDS equalled the working build's, the project's checks passed with their bad
inputs, and the sign-off run had passed every check up to ``rtl`` when a shutdown of
the machine ended it, together with run r25 (``--release`` on the working build), which
had passed every check up to ``drc``. Neither reached a verdict, and their build folders
were lost with the machine's cache.

Run r26 ran the same ``make signoff`` again at commit 3888c8c, in a new clean clone
with an empty build folder and an empty HOME, at 8 threads. Its final DEF and GDS
equal the sums of ``scripts/releases.txt``:

.. code-block:: text

   4ef738bfe984c16c3e4b38e9dd51c22d718c829020579054091e211a832ffcfc  build/flow/final/manadora_cep.def
   513f53ba9b05c5a7fe0da8d8833ac0292b2f2f73587d51ac94488bfe5e3bf74c  build/flow/final/manadora_cep.gds

The project's checks passed, each bad input failing on its own line: the clock report,
the routed floorplan check, the placement step's clock, gate enable and gate
placement checks, the views, scan shift, outputs known after reset, the mutant cases,
and nine stop-and-restart runs of 30 stops over the five clocks:

.. csv-table::
   :header: "Seed", "Design", "Delays", "Unaccounted", "Worst back in service (core, sns, rxu, rxd, tx cycles)"
   :widths: 8, 22, 18, 14, 38

   "1", "RTL", "zero", "0", "16, 4, 2, 2, 4"
   "1", "RTL, undrained core stops", "zero", "0", "19, 4, 2, 2, 4 (263 after an undrained reset)"
   "1", "final netlist", "zero", "0", "16, 4, 2, 2, 4"
   "1", "final netlist", "slow-corner SDF", "0", "17, 4, 2, 2, 4"
   "1", "final netlist", "fast-corner SDF", "0", "18, 4, 2, 2, 4"
   "2", "RTL", "zero", "0", "19, 4, 2, 2, 4"
   "2", "final netlist", "zero", "0", "19, 4, 2, 2, 4"
   "2", "final netlist", "slow-corner SDF", "0", "19, 4, 2, 2, 4"
   "2", "final netlist", "fast-corner SDF", "0", "17, 4, 2, 2, 4"

The limit is 64 cycles of each clock. The sign-off run then gave, with 8 jobs (the lock
check, not applicable in a clone without the locked limits beside it, is left out of
the excerpt):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 435 s
   PASS  clocks       34 of 34 items passed, 957 s
   PASS  routing      6 of 6 items passed, 1344 s
   PASS  lvs          13 of 13 items passed, 1720 s
   PASS  power        7 of 7 items passed, 1927 s
   PASS  ir           2 of 2 items passed, 2426 s
   PASS  gatesim      24 of 24 items passed, 3539 s
   PASS  mutants      2 of 2 items passed, 3701 s
   PASS  rtl          7 of 7 items passed, 3807 s
           note: not a full proof: 121 of 33563 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 5248 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=40.852 period_ns=8.333 setup_slack_ns=0.97935 hold_slack_ns=0.051099 ...
   SIGNOFF PASS manadora_cep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report gives DRC 0 markers of 862 rules, the kit's extra rules included, and the
figures of the table below. ``make signoff`` took 111 minutes, beside run r27, a CI run
and ``make all`` on the working build.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (run r26)
     - Value
   * - Power, typical corner, sustained workload
     - 40.85 mW (internal 34.47, switching 6.37, leakage 0.015; clock 9.05,
       sequential 14.80, logic 2.14, SRAMs 14.86)
   * - Setup slack, slow corner
     - +1.276 ns (shift), +0.979 ns (functional)
   * - Hold slack
     - +0.051 ns (fast corner), +0.253 ns (slow corner)
   * - Clock slew, port skew, sign-off's clock skew
     - 63 ps, 0.051 ns, 0.191 ns
   * - Static drop
     - 0.048 % (0.575 mV)
   * - Cells, registers, placed instances
     - 41,171 synthesized, 10,388 registers, 51,579 placed
   * - Wire length, vias
     - 3.488 m, 401,133
   * - Coverage, mutants
     - 99.0 % lines, 97.7 % branches; 90 % and 95 % of mutants (27 of 30, 19 of 20)

Run r27 built the flow in the working checkout from the same sources (DEF and GDS
equal to run r26's) and ran ``signoff run signoff/manadora_cep.toml --release`` on it
with 8 jobs, the locked limits beside it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2019 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 2077 s
   PASS  mutants      2 of 2 items passed, 2569 s
   PASS  rtl          7 of 7 items passed, 2938 s
           note: not a full proof: 121 of 33563 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 3080 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=40.852 period_ns=8.333 setup_slack_ns=0.97935 hold_slack_ns=0.051099 ...
   SIGNOFF PASS manadora_cep: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 52 minutes beside run r26. Its report gives clock slew 63 ps (typical
corner), port skew 0.051 ns at most (``clk_rxu``, slow corner), static drop 0.048 %
(0.575 mV) and 590 rules of the kit's deck without a marker. ``make all`` and ``make
check-views`` ran on the same build: the views were read back, and the picture, the
spare table and the density table came out equal to the committed ones.
