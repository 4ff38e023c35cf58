First synthesis of the full design
==================================

The first synthesis of the complete RTL, with ``COUNTS_PER_CYCLE`` at its planned
16, ran at the slow corner with the technology LEF and every register kept (RTL of
commit 4f3d47e before the count was changed).

======================  ==============  ==============
Figure                  Planned         Measured
======================  ==============  ==============
Synthesized cells       35,700          46,713
Registers               7,500           9,596
Standard-cell area      about 0.67 mm2  0.820 mm2
======================  ==============  ==============

The register block (48 counters of 32 bits and the remote counts, about 8,000
cells) and the receive FIFOs are the main excess. An earlier draft of the RTL with
64-word receive FIFOs gave 59,073 cells and 11,566 registers, which decided the
32-word depth. Synthesis's own timing estimate put the worst path at -1.40 ns, from
the pair unit through a counter pulse into a 32-bit counter of the register block.

At ``COUNTS_PER_CYCLE`` 8 the same RTL gave 45,809 cells and 9,508 registers, so the
parameter moves the size by about 900 cells and cannot bring it near 32,000. It is
set to 8, the end of its range nearest the planned size. The design is neither
padded nor cut.
