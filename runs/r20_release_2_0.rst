Sign-off of release 2.0
=======================

Run r20 was the first whole sign-off run of release 2.0, on the working build of the
layout of run r19 (commit 0239e56), followed by ``signoff run --only ... --record`` for
the figures of ``runs/signoff.csv``. Run r21 ran ``make signoff`` at commit e0ab08b
in a clean clone with an empty build folder and an empty HOME, and run r22 ran
``signoff run --release`` on its layout.

Run r20
-------

The whole sign-off run on the working build took 81 minutes beside other runs and ended
in SIGNOFF PASS (30 passed; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not
applicable). Its ``record`` check compared the figures that the ``--record`` run had
written a few minutes before it ended (``runs/signoff.csv``, row ``manadora_cep``,
which until then held release 1.0's figures).

.. code-block:: text

   PASS  bench        19 of 19 items passed, 166 s
   PASS  crossings    40 of 40 items passed, 238 s
   PASS  slack        39 of 39 items passed, 345 s
   PASS  clocks       34 of 34 items passed, 642 s
   PASS  power        7 of 7 items passed, 1061 s
   PASS  ir           2 of 2 items passed, 2013 s
   PASS  mutants      2 of 2 items passed, 3566 s
   PASS  rtl          7 of 7 items passed, 3645 s
           note: not a full proof: 121 of 33563 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS manadora_cep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: ``power_mw`` 41.08, setup +0.755 ns (shift) and +1.184 ns (functional) at the
slow corner, hold +0.057 ns at the fast corner, clock slew 63 ps at most, port skew
0.063 ns, static drop 0.062 % (0.75 mV), no DRC marker of 862 rules, LVS clean with the
SRAMs as black boxes, line and branch coverage 99.0 % and 97.7 %, mutants 27 of 30 and
17 of 20. The ``rtl`` check rests 121 compare points, behind valid-gated stages of
``est_sums`` and others, on random simulation where its proof did not close.

The project's checks ran on the same layout: the clock report and its bad inputs, the
routed floorplan check and its bad input, the views and their bad inputs, scan shift,
outputs known after reset on the RTL and the netlist, and the stop-and-restart runs
with seeds 1 and 2 on the RTL, on the RTL with undrained core stops (seed 1), and on the
final netlist at zero delay and with the slow and fast corners' delays. All passed;
the worst return to service was 19 core cycles and 4, 2, 2 and 4 cycles of the other
clocks, and nothing was left unaccounted for.

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are those of run r17 (the sign-off run) and r18 (its power split,
on the layout rebuilt from its commit); release 2.0's are those of run r20 on the layout
that run r21 rebuilt.

.. csv-table:: Power at the typical corner on the sustained workload, by kind (mW)
   :header: "Part", "Release 1.1", "Release 2.0"
   :widths: 50, 25, 25

   "Flop clock pins", "40.03", "11.50"
   "Flop data", "2.33", "3.16"
   "Clock gates", "0.00", "0.43"
   "Clock tree leaves", "11.65", "5.89"
   "Clock tree trunk", "6.04", "3.14"
   "SRAMs", "14.85", "14.85"
   "Logic", "2.51", "2.12"
   "Total", "77.42", "41.08"

.. csv-table:: Power of flops and gates by unit group (mW)
   :header: "Unit group", "Release 1.1", "Release 2.0"
   :widths: 50, 25, 25

   "sensor interface, input-buffer reader", "2.74", "1.55"
   "estimator time path and sums, dividers", "6.31", "2.20"
   "match engine, history, bin index", "5.55", "1.34"
   "pair unit, forwarding, flow control, drain", "5.38", "1.33"
   "register block and counters", "10.45", "2.72"
   "two receivers and their FIFO read sides", "7.50", "2.67"
   "transmit lanes and TX FIFO write sides", "4.33", "3.16"
   "reset synchronizers", "0.12", "0.12"

The register block keeps 2.6 mW in flops that are never gated: the synchronizers of
the remote counts (458 flops). The transmit lanes keep their time bases, Gray counts,
the stop mechanism of release 1.1 and their port flops on the free clock.

.. list-table:: Size, timing and clocks
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Synthesized cells (macros included)
     - 49,459
     - 41,171
   * - Placed instances
     - 59,906
     - 51,063
   * - Registers
     - 10,371
     - 10,388
   * - Clock gates
     - 1
     - 231
   * - Standard-cell area, routed
     - 1.116 mm2
     - 1.076 mm2
   * - Die
     - 2,217.6 by 1,780.4 um, 3.948 mm2
     - 2,204.16 by 1,769.04 um, 3.899 mm2
   * - Utilization after routing (floorplan check)
     - 53.5 %
     - 53.1 %
   * - Setup slack, slow corner
     - +0.50 ns (shift), +1.16 ns (functional)
     - +0.76 ns (shift), +1.18 ns (functional)
   * - Hold slack, fast corner
     - +0.056 ns
     - +0.057 ns
   * - Insertion delay, slow corner
     - clk_core 1.79 ns, others 0.93 to 1.18 ns
     - clk_core 1.92 ns, others 1.23 to 1.45 ns
   * - Skew, slow corner
     - clk_core 0.21 ns, others up to 0.43 ns (clk_tx)
     - clk_core 0.13 ns, others up to 0.11 ns
   * - Reset release spread, slow corner
     - up to 0.95 ns
     - up to 0.81 ns

The enables of the clock gates, timed on the final layout with extracted parasitics in
both modes (a query of the worst path into every gate's enable pin by clock group):

.. code-block:: text

   func  slow setup  worst slack 2.327 at u_history.close_entry[1].u_close_gate.u_cell/GATE
   func  fast hold   worst slack 0.255 at u_div_x.u_quotient_gate.u_cell/GATE
   shift slow setup  worst slack 2.328 at u_history.owned_word[9].u_owned_gate.u_cell/GATE
   shift fast hold   worst slack 0.255 at u_div_x.u_quotient_gate.u_cell/GATE

Run r21
-------

``make signoff`` at commit e0ab08b in a clean clone, with an empty build folder and an
empty HOME, took 91 minutes. The flow's final DEF and GDS equal the working build's
(sha256 939a3200 and 570bb07c), which ``scripts/releases.txt`` now records for release
2.0. The project's checks passed: the clock report and its bad inputs, the routed
floorplan check, the views and their bad inputs, scan shift, outputs known after reset
on the RTL and the netlist, and nine stop-and-restart runs (seeds 1 and 2 on the RTL
and on the netlist at zero delay and with both corners' delays, and seed 1 with
undrained core stops), each with nothing unaccounted for. The sign-off run gave the
figures of run r20 exactly:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4473 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS manadora_cep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` has nothing to compare in a clone, and passed in the working checkout.

Run r22
-------

``signoff run signoff/manadora_cep.toml --release`` in the working checkout, on the same
layout, took 45 minutes and ended in SIGNOFF PASS (30 passed; ``frozen``, ``rebuilt``,
``levels`` and ``faults`` not applicable) with the release bars and nothing open.

Stopped and failed runs
-----------------------

A first ``make signoff`` in a clean clone at commit 0239e56 was stopped during its
tree step. ``runs/signoff.csv`` still held release 1.0's figures under
``manadora_cep`` (77.1 mW, 3.948 mm2), so its ``record`` check would have failed on the
2 % rule. The ``--record`` run of run r20 renewed them, and run r21 started from the
commit that holds them.

Before that, sign-off's power check was tried on the tree step's layout
(``-D layout=cts --only power``) to check the derivation before routing. It stopped:

.. code-block:: text

   ERROR power        0 of 1 items passed, 240 s
           error run: extraction found no routed net

So the check before routing is the project's own (``make power-cts``: estimated wires,
the routed netlist's activity, 42.1 mW), and sign-off's figure is the routed one.

Not run: the sign-off of release 1.1's own configuration from its commit in this round
(its layout and power check were rebuilt in run r18), and the stop-and-restart runs at
the typical corner.
