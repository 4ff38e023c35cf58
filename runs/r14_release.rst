Release run
===========

Run r14 is the release run of release 1.0. A clean clone of commit 3baa498 with an
empty build folder and an empty ``HOME`` built every stage to GDS with make
(synthesis, floorplan, scan, grid, placement, trees, routing, fill, GDS and the
hand-off views) in 14 minutes, ran the project's checks on the result, and gave the DEF
and GDS of run r13 byte for byte (equal SHA-256 sums). Once r13's figures were
recorded, the clone was brought to commit c85d505, whose changes after 3baa498 are
documents, ``runs/signoff.csv`` and the Makefile's list of checks, so every stage
stayed up to date.

``signoff run --release`` ran on that build at commit c85d505, with 8 jobs, in 42
minutes. It compares the figures with the record of r13, and every one agreed. As a
release of over 10,000 cells it leaves out the kit's extra DRC rules, which r13 ran and
passed on the same GDS. The lock check needs the locked limits beside the checkout and
was not applicable in the clone; in the working checkout it passed, with the limits
copied unchanged.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked limits lie beside the clone, so nothing was compared (the line reworded)
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    33 of 33 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       34 of 34 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          26 of 26 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        7 of 7 items passed
   PASS  lvs          13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS manadora_cep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` then ran in the clone. Its first attempt stopped in the bad-input test
of the netlist view: the proof of a netlist with ``txu_data[0]`` and ``txu_data[1]``
traded ended without an answer, since both bits are 0 in the idle word and differ only
with traffic, so the test, which needs a found difference, failed. Commit 0deaf2d
trades ``txu_data[1]`` and ``txu_data[2]``, which differ from reset on, and the clone
was brought to it.

At commit 0deaf2d ``make signoff`` found every stage up to date and ran, in order,
the clock report at three corners and its two bad inputs, the floorplan check of the
routed layout (53.3 %), the hand-off view checks and each of their eight bad inputs,
the scan shift through all eight chains, the four-state reset check on the RTL and
the netlist, and the stop-and-restart runs on the RTL (drained and undrained core
stops) and on the routed netlist at zero delay and with slow-corner delays. All
passed, and every bad input failed as it must. The whole sign-off run followed, with
the kit's extra DRC rules, 101 minutes for the whole of ``make signoff``:

.. code-block:: text

   N/A   lock         no locked limits lie beside the clone, so nothing was compared (the line reworded)
   PASS  bench        19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS manadora_cep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not run in r14: the placed floorplan check, the equivalence checks of the synthesized
and placed netlists and the bad inputs that only ``make ci`` runs (the CI run of commit
f412e10 passed them), the fast-corner delays in the stop-and-restart run, and
``make model``.
