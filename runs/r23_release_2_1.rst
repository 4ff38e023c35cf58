Release 2.1: spare cells and sign-off
=====================================

Run r23 rebuilt release 2.0 from its commit, laid out release 2.1 with spare cells
twice (before and after the review of the spare cells), and recorded the figures of
the second layout in ``runs/signoff.csv``. Run r24 ran ``make signoff`` at commit
17d7610 in a clean clone with an empty build folder and an empty HOME, and run r25 ran
``signoff run --release`` on the working build.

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
