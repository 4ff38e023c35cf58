Sign-off on the final RTL
=========================

Run r13 is the whole sign-off run in both modes at every corner, with ``--record``, on
the layout of commit b7bcc39: the RTL with every change after freeze (Design review,
rows F1 to F6) on the widened core of run r12, with the input hold margin of r11 and
the grid's feed points regenerated for the new die. The flow ran at 8 threads and the
sign-off run with 8 jobs, beside other work, in about 95 minutes, most of them in DRC
with the extra rules. It ran in a second working tree of the repository, where the
lock check finds no locked limits to compare and is not applicable. Its figures are
in ``runs/signoff.csv``, which the record check of later runs compares.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 83 s
   PASS  slack        39 of 39 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 5672 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS manadora_cep: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the clock report at three corners
(and its bad inputs), the floorplan check after routing (53.3 %), the hand-off views
read back (LEF, Liberty of three corners, both SDCs, the netlist proven equal to the
RTL), the scan shift through all eight chains, the four-state reset check on the RTL
and the netlist, and the stop-and-restart runs on the RTL and the routed netlist with
and without slow-corner delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (old outline, frozen RTL)
     - r13
   * - Setup, worst of both modes (ns)
     - +0.694 (shift)
     - +0.514 (shift, ``por_n`` to ``u_cfg_regs.counter[18][31]``)
   * - Setup, functional mode (ns)
     - +0.91
     - +1.133
   * - Hold, worst (ns)
     - +0.040
     - +0.056 (fast corner, a scan path in ``u_est_sums``)
   * - Synthesized cells, registers
     - 48,590, 10,069
     - 49,330, 10,314
   * - Placed cells, cell area
     - 57,758, 1.084 mm2
     - 59,626, 1.110 mm2
   * - Die
     - 3.835 mm2
     - 3.948 mm2
   * - Power, typical corner (mW)
     - 75.0
     - 77.1
   * - Static IR drop
     - 0.07 %
     - 0.064 %
   * - Wire length (m)
     - 3.57
     - 3.62

The worst setup path of the shift mode runs from ``por_n`` through the bypassed reset
synchronizers, which ``scan_mode`` selects, into the synchronous reset logic of flops
across the core. The shift mode's constraints bound every reset input to one core
period (8.333 ns, a maximum delay with no hold check), and the longer core lengthens
the path. It is the mode's own timing and was met.
