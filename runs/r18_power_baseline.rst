Run r18: power of release 1.1, the baseline of release 2.0
==========================================================

Release 1.1 was rebuilt from its commit (a898f15) with ``make release-layout-1.1``, in a
work tree under ``build/releases``, at 8 threads. Its release layout and its ECO layout
came out equal to those of release 1.0 and of run r17 (DEF sha256 5c291bc9, GDS
87f14ece), in 9 minutes. Sign-off's power check on that layout
(``signoff/manadora_cep_eco.toml --only power``, in the work tree) passed with
``power_mw`` = 77.415, the figure of run r17. ``make power-baseline`` then split the
per-instance table by kind, by unit and by register group, each flop into the power of
its clock pin, taken with its other pins held at their duty, and the rest, and the
clock trees into leaves (cells that drive a flop or a gate) and trunk.

.. code-block:: text

   kind            mw
   flop clock pin  40.031
   flop data        2.327
   clock gate       0.002
   clock leaf      11.653
   clock trunk      6.036
   sram            14.853
   logic            2.514
   total           77.415

Almost all flop power is on the clock pins, about 3.9 uW a flop on average (42 fJ a
cycle at 120 MHz, about twice the plan's figure for one edge). The data part of the
flops is 2.3 mW, and the logic 2.5 mW. The largest units and groups:

.. csv-table::
   :header: "Unit", "Flop clock pins (mW)", "Flop data (mW)"
   :widths: 50, 25, 25

   "``cfg_regs``", "10.42", "0.03"
   "``history``", "3.77", "0.10"
   "``pair_unit``", "3.62", "0.05"
   "``ring_rx`` (``rxu``)", "3.47", "0.10"
   "``ring_rx`` (``rxd``)", "3.40", "0.08"
   "``ring_tx``", "2.76", "0.35"
   "two dividers", "2.84", "0.10"
   "``est_time``", "2.09", "0.53"

The SRAMs draw 8.06 mW in the input buffers, 1.93 in the coincidence FIFO, 1.39 in the
pair FIFO, 1.37 in the history, 1.00 in the pending records and 1.11 in the bin index.

.. code-block:: text

   group                                 flops  clock_pin_mw  data_mw
   u_cfg_regs.counter[*]                 1536   7.744         0.010
   u_ring_rxd.fifo_words                 1024   2.785         0.014
   u_ring_rxu.fifo_words                 928    2.624         0.013
   u_history.owned                       512    2.386         0.001
   u_pair_unit.match_data[*]             504    2.238         0.009
   u_est_time.offset                     256    1.179         0.283

Derivation
----------

``make power-derivation`` took the gate duties of the gated RTL on the sustained
workload (``make gate-duty``, 231 gates) and the synthesized netlist at commit 5f7f72e,
and weighed each gate's flops by the cycles in which it is closed: 7,938 flops behind a
gate, 28.59 mW of clock pins, 8.24 mW of leaves and 0.65 mW of data saved, less
0.43 mW for the gates, so 37.04 mW saved and about 40.4 mW expected (specification,
section Clock gating). The derivation takes the leaves as stopped below a closed gate,
which needs each gate's own subtree, and does not count the new clock buffers of the
parent trees.

Not run: the power of release 1.1 at other corners, and the split of the SRAMs' power
between reads and writes.
