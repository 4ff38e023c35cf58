Run r19: first layouts of release 2.0
=====================================

The gated RTL (231 gates, 7,938 of 10,388 flops behind a gate) went through the flow
from synthesis to GDS at 8 threads, first on release 1.x's outline and then on the
outline derived from it. Each step's figures are from the router's own extraction.

Placement and the gate enables
------------------------------

The placement step now stops on a gate enable that takes another clock's flops. On the
RTL before review row H1 was fixed it reported 400 such paths, from the receive FIFO
words of ``rxu`` and ``rxd`` into the enables of ``u_match_engine.u_e0_time_gate``,
``u_e0_packet_gate``, ``u_ring_fwd.u_join_head_gate`` and ``u_pair_word_gate``:

.. code-block:: text

   Error: 400 clock gate enables take another clock's flops, such as
   {u_match_engine.u_e0_time_gate.u_cell/GATE from u_ring_rxu.fifo_words[414]$_DFF_P_} ...

It also found the relay acknowledge from ``clk_tx`` to ``clk_rxu`` without a crossing
bound (design review row F8). Both were fixed before the runs below.

Clock trees through the gates
-----------------------------

Release 1.1's tree step hung every ``clk_core`` gate beside the last trunk stage and gave
the gates of the other clocks no tree. On the gated RTL it left 211 clock slew
violations (``u_sns_if``'s 126 gated flops at 3.71 ns against 2.51 ns) and 360 delay
buffers ahead of the ``clk_core`` gates. Building the gate trees and the parent trees
in one call of the tree builder put gated flops 0.22 to 0.61 ns late, the failure of
review row G3. The step now moves each gate to its flops' centroid after placement,
builds every gate's own tree first (at least one buffer behind each gate), holds those
trees, and then builds the parent trees, which count each gate's own delay at its clock
pin. Without the hold the builder resized 1,565 of the gate-tree buffers to buf_16.

Outline
-------

On release 1.x's outline (4,578 sites by 465 rows) the routed layout filled 52.4 %,
0.6 points under 53 %:

.. code-block:: text

   utilization          52.4 % (cells 1074433 um2, macros 916618 um2, keep-out left out)
   FAIL: utilization 52.4 % against 52.5 to 53.5 % when routed

The outline was therefore derived again from that area (specification, Size and
outline): 4,550 sites by 462 rows, a die of 2,204.16 by 1,769.04 um. On it the routed
layout fills 53.1 % and the floorplan check passes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (r17)
     - 2.0 on 1.x outline
     - 2.0 on its outline
   * - Setup, slow, clk_core (ns)
     - +1.16 (sign-off)
     - +1.342
     - +1.266
   * - Hold, fast (ns)
     - +0.056 (sign-off)
     - not kept
     - +0.079
   * - Routed utilization
     - 53.5 %
     - 52.4 %
     - 53.1 %
   * - Standard-cell area
     - 1.116 mm2
     - 1.074 mm2
     - 1.076 mm2

The clock report through the gates on the final layout at the slow corner, against
release 1.1's (r17):

.. csv-table::
   :header: "Clock", "Gates", "Insertion (ns)", "Skew (ns)", "Gated flops against the mean (ns)", "Insertion, 1.1", "Skew, 1.1"
   :widths: 12, 8, 14, 12, 22, 16, 16

   "``clk_core``", "150", "1.915", "0.131", "-0.069 to +0.048", "1.793", "0.206"
   "``clk_sns``", "1", "1.230", "0.046", "-0.006", "1.043", "0.036"
   "``clk_rxu``", "33", "1.266", "0.111", "-0.055 to +0.054", "0.953", "0.078"
   "``clk_rxd``", "33", "1.452", "0.080", "-0.043 to +0.033", "0.934", "0.021"
   "``clk_tx``", "14", "1.320", "0.068", "-0.024 to +0.041", "1.179", "0.426"

Reset release spreads are 0.46 to 0.81 ns at the slow corner (at most 1.5). Gates stand
4.4 um from their flops' centroid on average and 36 um at most. A gate's own tree takes
0.55 ns on average at the slow corner and at most 0.91 ns
(``u_est_sums.u_operand_gate``), and the worst gate enable has 6.3 ns of setup slack
after the tree step.

Not tried: gate trees of buf_2 and buf_4 only (a trial on a stand-in netlist gave 2,058
smaller buffers for the same offsets).
