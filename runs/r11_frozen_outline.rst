Frozen outline and input hold
=============================

The first layouts on the outline of RTL freeze, with the frozen RTL of commit c22b076.
The core is fixed at 2,190.24 by 1,753.92 um (4,563 sites by 464 rows) and the die at
2,210.4 by 1,776.6 um, 3.927 mm2 at 1.244 to 1, where the earlier runs sized the core
from the planned cell area. Macro places, pin regions and the keep-out follow from the
core by the floorplan script's queries, as before.

Run r11a, the outline alone (flow at 8 threads, then sign-off's slack, electrical and
power checks), routed with no router DRC. Global routing ended with 20 gcell edges
over their adjusted capacity by 39 tracks in all, each with free tracks left, at the
west die edge beside the pair FIFO's lower corner, and detailed routing cleared them. Cells and macros fill 53.1 % of the core less the keep-out after
routing, against 54.2 % in r10. Setup improved a little with the room, but fast-corner
hold at the data inputs fell:

.. code-block:: text

   hold/func/fast_1p32V_m40C  0.028961 ns (at least 0), sns_data[28] to u_sns_if.data_q[28]$_DFF_P_/D
   sns_data[28] 0.0290   rxu_data[12] 0.0369   rxd_k[1] 0.0429

The port budgets start at the clock tree's mean arrival. The capture flop of
``sns_data[28]`` is clocked 55 ps after the flop that sets that reference, and the path
from the pin is one input buffer of 41 ps, so the flop keeps only what repair's 0.03 ns
margin left, less the difference between the router's extraction and sign-off's.

Run r11b gives the flops behind the data inputs (found by the fan-out of every input
but the clocks, resets and scan ports) a hold uncertainty of 0.10 ns during repair,
0.05 ns above the specification's, and takes it off again for the reports. Repair
added 386 hold buffers after the tree and 33 after global routing, the area stayed at
53.1 %, and the worst input hold rose to 69 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r10 (old outline)
     - r11a
     - r11b
   * - Setup, worst of both modes (ns)
     - +0.694
     - +0.825
     - +0.834
   * - Hold, fast corner, worst (ns)
     - +0.040
     - +0.029 (``sns_data[28]``)
     - +0.069 (``sns_data[31]``)
   * - Hold at the receive inputs, fast (ns)
     - +0.040
     - +0.037 (``rxu_data[12]``)
     - +0.077 (``rxu_data[2]``)
   * - Utilization after routing
     - 54.2 %
     - 53.1 %
     - 53.1 %
   * - Power, typical corner (mW)
     - 75.0
     - 76.0
     - not run

Not run on either: the rest of the sign-off checks. Both layouts carry the frozen RTL,
so the figures are for the outline and the repair margins only; the layout of the RTL
changes after freeze follows in the next record.
