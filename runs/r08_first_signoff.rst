First full sign-off run
=======================

The first whole sign-off run (both modes, three corners) ran on the routed
layout of the RTL before the last fixes, in 50 minutes, 47 of them in the DRC
deck with the kit's extra rules.

.. code-block:: text

   SIGNOFF FAIL manadora_cep (not signed off): 26 passed; failed: structure,
   crossings, electrical, record; not applicable: frozen, rebuilt, levels, faults
   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16], ...
   fail unlisted/func: 72152 crossings with no [[crossing]] entry
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pair_fifo.u_macro/B_DOUT[2] 177.3 fF (at most 64)
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 2832 s
   PASS  lvs          13 of 13 items passed

Every other check passed, the gate-level runs of the bench on the final netlist
(the stop-and-restart run among them) too: setup +0.617 ns, hold +0.042 ns,
74.8 mW. The fixes: register data bits 31 to 16 are listed as unread, every
crossing is listed with its scheme and reason, and the global-route stage repairs
slew and capacitance on the routes before timing. A timing repair at the clock
tree had put a buffer on the far side of the pair FIFO, and the route ran around
the macro.
