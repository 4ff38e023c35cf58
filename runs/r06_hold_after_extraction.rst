Hold into the SRAMs after extraction
====================================

Global routing showed hold at +0.336 ns at the slow corner, and the first
extracted timing -0.511 ns at the SRAMs' data inputs, whose hold time is 1.03 ns
at the slow corner. Two causes: the router's extraction hands nothing to the
timer unless its SPEF is written and read back, so the first final report timed
no wires; and the wire estimates before extraction, from the layer values alone,
put about twice the extracted capacitance on short nets (a clock-to-output of
0.49 ns against 0.30 ns), which hid the hold misses until extraction.

The estimates now follow the platform's extraction rules, and the final stage
writes and reads its SPEF. After the fix, hold at the final stage is +0.299 ns at
the slow corner and +0.031 ns at the fast one, with no repair after routing.
