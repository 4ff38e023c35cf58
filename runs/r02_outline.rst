Outline from the placed cell area
=================================

The first placement of the full design used the planned outline (core 2,077.4 by
1,663.2 um, derived from 0.88 mm2 of standard cells). The floorplan check failed:

.. code-block:: text

   utilization          56.4 % (cells 996389 um2, macros 916618 um2, keep-out left out)
   FAIL: utilization 56.4 % against 53 +- 3 %

The placed standard cells (scan flops, 2,865 tie cells and repair buffers included)
take 0.996 mm2. The outline now uses 1.04 mm2, the placed area plus 4 % for the
clock tree and hold buffers, and the same derivation (53 % of the core less the
keep-out, 1.25 to 1) gives a core of 2,166.2 by 1,731.2 um.

=====================  ===============  ===============
Figure                 Before           After
=====================  ===============  ===============
Core (um)              2,077 x 1,663    2,166 x 1,731
Utilization            56.4 %           51.9 %
clk_core worst slack   +0.55 ns         +0.87 ns
=====================  ===============  ===============

Slack is at the slow corner with ideal clocks, 5 % derates and the setup
uncertainty. The tie cells come from flops that reset synchronously (every flop of
the kit has a reset pin) and from the unused SRAM inputs; sharing them within a
fanout of 8 was undone by the placement repair.
