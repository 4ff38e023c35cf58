Whole sign-off run on the frozen RTL
====================================

Run r09 is the whole sign-off run (both modes, three corners, the kit's DRC deck
with its extra rules) on the routed layout of RTL commit c22b076, with the
crossings listed, register data bits 31 to 16 listed as unread, and the global-route
stage repairing slew and capacitance. It took 48 minutes, 46 of them in DRC.

.. code-block:: text

   SIGNOFF FAIL manadora_cep (not signed off): 28 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 10 (all): rtl/match_engine.sv:157: 'skip_pairs == 2'd0' inverted, in the logic of u_match_engine.rxu_end
   PASS  slack        39 of 39 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  lvs          13 of 13 items passed
   figures: setup_slack_ns=0.69389 hold_slack_ns=0.039872 power_mw=74.99 cell_area_um2=1.0843e+06

The read-pointer rewind of commit c22b076 added a packet-end mark for passes over
CDPs and true pairs on ``rxu``, and its new term entered the mutant draw. No run
reset the core in the middle of such a pass, so the mutant survived. A bench case
that does so (commit 03faad7) catches it, and the function checks on that commit
give 26 of 30 over all modules and 20 of 20 in control logic. The case also showed
that a coincidence packet taken from ``rxu`` but not yet committed is lost at a core
reset without a count, which the interface now states and the specification lists
as open.

=======================================  ============  ============
Figure                                   r08           r09
=======================================  ============  ============
Setup slack, worst of both modes (ns)    +0.617        +0.694
Hold slack, worst (ns)                   +0.042        +0.040
Standard-cell area (mm2)                 1.083         1.084
Placed instances                         57,386        57,758
Power, typical corner (mW)               74.8          75.0
Static drop (%)                          0.09          0.07
=======================================  ============  ============

Both runs fed the static-drop analysis over the block's whole TopMetal1 stripes. A
run of the power and drop checks alone on the same layout (ir1), fed at the 330 and
342 crossings of the chip's TopMetal2 straps as the integration notes give them, read
0.07 % (0.85 mV); the configuration now feeds every run there.
