Interface figures derived from the RTL
======================================

Release 2.2's interface specification gives figures that follow from the RTL's structure
and that no check of the testbench holds: the edges of a lookup's bin read and tag
(Lookup), the bounds of a status packet's ``fill`` (Status packets) and the rate at which
a lane drops old packets after a ``clk_tx`` reset (Resets). Run r33 measured them. No RTL,
constraint or layout changed, so release 2.2's figures of runs r30 to r32 stand.

Probe runs
----------

A first measurement with a probe outside the repository, bound into eleven bench runs,
saw the coincidence fill trail the true fill by 14 words in the ``flow`` run, above the
10 words derived for it. That part of ``flow`` slows ``clk_tx`` to a third of its rate,
so the lane's crossing latency spans more core cycles, and the interface now states the
fill bounds at the nominal clock rates (commit 2c567e0). The probe was then committed
(``tb/interface_probe.sv``, ``make probe-interface``). Its first run side by side failed
two of twelve bench runs, which read a file list that another run was rewriting in the
shared folder; every work file of a run is now named by the run (commit cd31ffd).

Run r33 ran ``make probe-interface probe-interface-bad`` at commit cd31ffd in a clean
clone with an empty HOME: all twelve bench runs passed with the probe bound in, and the
bad input (a probe that prints nothing) ended in exit 2 as required. Summed over the
runs:

.. code-block:: text

   lookup: E0 at core edge 4 after the commit for 1550 packets (1022 not counted:
           a join, another packet, a disabled lookup or a reset came first)
   fill, nominal periods: pair        -9 to +6 words over 919 status packets
                          coincidence -6 to +2 words over 970 status packets
   fill, other periods:   pair        -9 to +6 words over 1008 status packets
                          coincidence -14 to +2 words over 956 status packets (flow)
   drops: 5 cycles apart: coincidence lane 404, pair lane 22
          10 cycles apart: coincidence lane 6;  11 cycles apart: pair lane 17

Every lookup into an empty receive FIFO took E0 at the 4th core edge after the commit
edge, so its bins were read at the 5th and its tag landed at the 8th. The 6th and 9th,
which the interface allows when the commit edge comes within the synchronizer's window
of a core edge, cannot occur in a simulation without delays. At nominal periods the fill
field stayed inside the stated bounds (14 and 10 words below the true fill, 10 and 4
above). Consecutive drops of one lane came at least 5 cycles apart.

The figure for the pair unit's 8 records (Contention) and the effect of a
``HOLD_TIMEOUT`` write (Roles) were not measured; they rest on the RTL alone.

make ci
-------

A ``make ci`` run in a clean clone at commit 80c79c9 was started without ``FLOW_HOME`` in
its environment; its eleven layout steps could not find the platform and failed, and its
eight other steps passed. With the machine's environment ``make ci`` passed 19 of 19
steps in about 8 minutes in a clean clone with an empty HOME at commit 2c567e0. A run at
commit 2c45b51 failed all 19 steps when its clone was deleted and laid anew under it for
the next run, which was stopped as well; neither says anything of the project. ``make
ci`` passed 19 of 19 steps in about 8 minutes in a clean clone with an empty HOME at
commit cd31ffd, the last commit that changes anything but documents.

Not run
-------

A probe of the figures with delays (a netlist with SDF); the pair unit's capacity and the
``HOLD_TIMEOUT`` write in any run; everything listed as not run for release 2.2.
