Clock tree structure
====================

The first tree hung the SRAM branch buffer and the configuration clock gate on
the trunk's tap net, so the tree builder took both as sinks. The SRAM clock pins
arrived at 3.0 to 3.1 ns against about 1.7 ns at the registers, and the gated
registers 0.85 ns late:

.. code-block:: text

   registers of clk_core lie 1383.9 ps apart

The SRAM branch and the clock gate now hang on the net before the last trunk
stage, which is no tree root, and delay buffers ahead of the gate bring the gated
registers within 0.04 ns of the others. The SRAMs are clocked 0.49 to 0.68 ns
before the registers at the slow corner, which their late read data (about 6.8
ns after the clock) welcomes.

=========================  ===========  ===========
Figure (slow corner)       Before       After
=========================  ===========  ===========
clk_core register skew     1.38 ns      0.10 ns
SRAM clock, core           +1.3 ns      -0.49 to -0.68 ns
=========================  ===========  ===========
