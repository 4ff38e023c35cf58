Long-wire buffering at placement
================================

On the first placements of the full design, ``repair_design -max_wire_length 400``
took clk_core from +0.50 ns to -1.53 ns (TNS -13.1 ns over 28 endpoints). The worst
path ran from the pending-pair RAM's capture register into a counter of the
register block, through a string of buffers inserted for wire length alone. With a
limit of 800 um the worst slack was -0.47 ns, and with none +0.50 ns, with no slew
or capacitance violation in any of the three. No wire-length limit is used.
