Layouts of the RTL changes after freeze
=======================================

Run r12 takes the RTL changes after freeze (Design review, rows F1 to F6) to layout
on the outline of r11, in the order in which they were merged, and decides the core.

r12a carries the first part of row F1 (commit 0668d15): four flops more than the
frozen RTL. The flow reached 53.2 % after routing, and a whole sign-off run on it
(all checks, 8 jobs) passed every check that it reached before the RTL in the
working tree moved on: lock, design, size, bench, structure, placement, antennas,
coverage, crossings, grid, electrical, parasitics, slack, corners, equivalence,
exceptions, clocks, constraints, SDC, routing, power, macros, gate-level
simulation, LVS, IR drop, mutants, the RTL proof and DRC with the extra rules, 29
checks in all. Only the record failed, as it must after a change of die and RTL:

.. code-block:: text

   fail excepted_endpoints: 13734, recorded as 13594 (within 0.02)
   fail setup_slack_ns: 0.28207, recorded as 0.69389 (within 0.167)
   SIGNOFF FAIL manadora_cep (not signed off): 29 passed; failed: record

The worst setup path is in the shift mode, from ``por_n`` through the bypassed reset
synchronizers into the synchronous reset logic of ``u_history``, with +0.282 ns
against the tester's half period; the functional mode had +0.839 ns.

r12b carries all of F1 to F6 (commit e4fa37f before the second part of F1): 233
flops more than r12a, mostly the wider remote counts of row F5. The routed layout
filled 53.6 % of the core less the keep-out, outside the floorplan check's half
point:

.. code-block:: text

   utilization          53.6 % (cells 1110206 um2, macros 916618 um2, keep-out left out)
   FAIL: utilization 53.6 % against 52.5 to 53.5 % when routed

Two ways to take the cells back were tried and left. Every SRAM pin that is tied
low (BIST inputs and unused data bits, 1,318 pins) has a tie cell of its own. One
tie for each eight neighbouring pins of a macro took 1,134 cells out after placement,
but the next electrical repair put every one back ("tie cells held too many pins or
too much wire"), and the area rose by 1,300 um2 with other repairs (53.7 %, flow setup
+0.978 ns). Synthesis at high
effort saved 2,000 um2 of 0.876 mm2 and estimated the core clock 0.4 ns worse. The
cells are the function's, so the core takes 15 sites and one row more, 2,197.44 by
1,757.70 um, and the die 3.948 mm2, inside the specification's die area of 3.905 to
3.950 mm2 (commit a0e4708).

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Core (um)
     - Cells (um2)
     - Utilization after routing
     - Flow setup, slow (ns)
     - Flow hold, fast (ns)
   * - r12a
     - F1, first part
     - 2,190.24 x 1,753.92
     - 1,093,307
     - 53.2 %
     - +1.199
     - +0.079
   * - r12b
     - F1 to F6
     - 2,190.24 x 1,753.92
     - 1,110,206
     - 53.6 % (fails)
     - +1.283
     - +0.074
   * - r12c
     - F1 to F6
     - 2,197.44 x 1,757.70
     - 1,111,685
     - 53.4 %
     - +1.284
     - +0.081

Flow figures are the router's own extraction, before sign-off. The layout of the
final RTL, with the second part of F1, is run r13.
