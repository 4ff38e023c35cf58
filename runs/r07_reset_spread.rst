Reset release spread
====================

The first routed layout released the core's reset over 2.51 ns at the slow
corner, against 1.5 ns. Timing repair had shrunk the reset trees' buffers to the
smallest size on recovery paths that had slack (0.6 to 0.7 ns a stage), the root
gate drove a long wire to the first buffer, and repair buffers behind a
synchronizer's output looked like extra roots of one load.

The reset trees' cells and nets are now held against repair, the first buffer
sits beside the root gate, and roots are traced through buffers to the first
gate.

==========  =======  =======  =======  =======  =======
Spread, ns  core     sns      rxu      rxd      tx
==========  =======  =======  =======  =======  =======
before      2.508    1.005    1.644    1.255    2.063
held        1.266    0.610    0.800    0.771    0.832
roots       0.563    0.404    0.713    0.940    0.310
==========  =======  =======  =======  =======  =======

The spread is measured at the trees' direct loads (reset pins and first-gate
inputs) by the project's clock report, at every corner.
