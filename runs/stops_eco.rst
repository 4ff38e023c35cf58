Stop-and-restart runs of release 1.1
=====================================

The stop-and-restart test of the requirements (Targets, Stop and restart) ran with
seed 1 and 30 stops, six of each clock, on the RTL of release 1.1 (the release's RTL
with ``eco/rtl.patch``), on its RTL with every second core stop undrained, and on the
routed netlist of the ECO layout (DEF sha256 5c291bc9) at zero delay and with the slow
and the fast corner's delays in SDF files written from that layout. They are the runs
of ``make eco-checks`` (the release's ``checks`` and ``stops-netlist-fast`` targets on
the ECO's netlist, patched RTL and testbench) inside ``make signoff`` of run r17, in a
clean clone at commit a898f15. The same runs passed on the ECO layout before the clock
fix of run r16 (DEF ed20f7c9, at commit b27d53e). The fast corner was not run for
release 1.0.

The bench is that of release 1.1 (``eco/design.json``). Besides the balance of every
event and packet and the time back in service, its stop-field check judges the stop
fields of every status packet that the node sends against the ring stop rule, with
stops injected upstream (relayed ones, ones with the node's own number and ones with
no hops left). The reports and logs are in ``build/eco/checks``. The report of the
run with the fast corner's delays follows the table, pasted unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Delays
     - Unaccounted for
     - Worst back in service (core, sns, rxu, rxd, tx cycles; limit 64)
     - Status packets judged
     - Run time
   * - RTL
     - none
     - 0
     - 16, 4, 2, 2, 4
     - 98 (24 relayed)
     - 1 s
   * - RTL, every second core stop undrained
     - none
     - 0
     - 19, 4, 2, 2, 4; 263 after an undrained core stop
     - 82 (16 relayed)
     - 1 s
   * - Routed netlist
     - none (zero delay)
     - 0
     - 16, 4, 2, 2, 4
     - 98 (24 relayed)
     - 5 s
   * - Routed netlist
     - slow corner SDF
     - 0
     - 18, 4, 2, 2, 4
     - 84 (16 relayed)
     - 41 s
   * - Routed netlist
     - fast corner SDF
     - 0
     - 18, 4, 2, 2, 4
     - 88 (26 relayed)
     - 37 s

With the SDF delays, the inputs of each domain move to that clock's mean arrival in
the layout, the outputs that a reset forces are judged once its longest path has
passed, and resets and register requests keep 1 ns more than the latest arrival from
the clock edges (2.459 ns at the slow corner, 1.641 ns at the fast one). Timing checks
fired only before ``por_n`` rose and at synchronizer first stages, none at the reset
synchronizers, the register port flops or elsewhere.

On the release's netlist the fast corner's run failed with seed 1 (``TXU_STATUS`` 31
against 29 status packets seen): a ``clk_tx`` reset in the three edges around the start
of a status counted a status that no neighbour saw. Release 1.1 fixes it (design
review row F7), and the run above passes.

Not run: other seeds on the netlists, and the typical corner. No seed of the run
raised a local stop, which ``test=stopfields`` covers.

Report of the routed netlist with the fast corner's delays (run r17):

.. code-block:: text

   Stop-and-restart report, seed 1, 30 stops, core period 8.333 ns

   ====  =====  ============  ========  ==========  ====  ====================================================  ====
   Stop  Clock    Reset (ns)     Phase      Absent  Case  Position in traffic                                   Back
   ====  =====  ============  ========  ==========  ====  ====================================================  ====
      1  rxu         4807.06      8.82       557.4  yes   byte 4 of 8 of a coincidence packet                      2
      2  sns         6151.99      4.76       898.5  yes   beat 10 of 12 taken, event 19                            4
      3  rxd         8182.77      1.85       607.2  yes   byte 4 of 24 of a true pair                              2
      4  sns         9762.03      6.34       433.0  yes   beat 9 of 12 taken, event 40                             4
      5  rxu        11366.09      7.25       223.1  no    between packets                                          2
      6  rxd        12816.06      8.69       595.8  yes   byte 3 of 16 of a CDP                                    2
      7  core       16111.82      2.83       446.7  yes   drained, 6 rxu and 4 rxd packets arrived in reset        8
      8  sns        17602.54      3.81       655.2  yes   beat 6 of 12 taken, event 80                             4
      9  core       20120.35      5.51       441.0  yes   drained, 5 rxu and 4 rxd packets arrived in reset       14
     10  rxd        21862.07     10.95       722.4  no    between packets                                          2
     11  rxu        23863.09      5.90       418.1  yes   byte 3 of 8 of a coincidence packet                      2
     12  rxd        26202.50      6.58       460.9  yes   byte 3 of 16 of a CDP                                    2
     13  tx         28382.34      9.87       463.5  yes   FILLS read 20 txd and 6 txu words                        4
     14  core       30985.80      6.31       333.5  yes   drained, 5 rxu and 5 rxd packets arrived in reset       17
     15  sns        32251.46      7.50       762.1  no    beat 10 of 12 taken, event 154                           4
     16  tx         34357.47      4.75       600.2  yes   FILLS read 16 txd and 4 txu words                        4
     17  tx         35865.62      3.85       612.0  no    FILLS read 8 txd and 4 txu words                         4
     18  core       38765.52      6.59       303.4  yes   drained, 5 rxu and 5 rxd packets arrived in reset        8
     19  rxu        40731.13      7.86       721.9  no    between packets                                          2
     20  tx         43189.72      8.72       522.3  yes   FILLS read 14 txd and 6 txu words                        4
     21  rxu        44666.81      8.85       569.0  no    between packets                                          2
     22  rxd        46781.57      3.12       259.3  no    between packets                                          2
     23  sns        47989.23      3.20       489.2  no    beat 6 of 12 taken, event 213                            4
     24  sns        49018.88      3.62       903.9  no    beat 7 of 12 taken, event 217                            4
     25  core       51878.62      5.73       662.0  yes   drained, 7 rxu and 4 rxd packets arrived in reset       18
     26  core       55053.86      5.32       584.5  yes   drained, 5 rxu and 4 rxd packets arrived in reset       14
     27  rxd        57385.96      5.85       813.2  yes   byte 4 of 24 of a true pair                              2
     28  rxu        59670.97      5.58       832.0  no    between packets                                          2
     29  tx         61480.88     11.14       751.2  no    FILLS read 7 txd and 14 txu words                        4
     30  tx         62995.83      6.92       502.2  no    FILLS read 29 txd and 0 txu words                        4
   ====  =====  ============  ========  ==========  ====  ====================================================  ====

   =====  =====  ===============  ============================  ======  ======
   Clock  Stops    With its case         Worst back in service   Limit  Result
   =====  =====  ===============  ============================  ======  ======
   core       6                6                            18      64  pass
   sns        6                3                             4      64  pass
   rxu        6                2                             2      64  pass
   rxd        6                4                             2      64  pass
   tx         6                3                             4      64  pass
   =====  =====  ===============  ============================  ======  ======

   ==================================  ==============  ==========  ========  ============
   Events                              Register           Counter     Bench         Model
   ==================================  ==============  ==========  ========  ============
   offered at the sensor port                                           312
   accepted                            EV_ACCEPTED            306       306           306
   dropped, cut by a sensor reset      EV_CUT                   6         6             6
   dropped, framing                    EV_FRAMING               0                       -
   published, written to txd           CO_LOCAL_SENT          306
   published, sent on txd                                               267
   dropped before publishing           CO_LOCAL_DROP            0                       0
   paired, true pairs built            PAIR_FORMED             60        60      41 to 68
   outcome EV_SINGLE                   EV_SINGLE              107               96 to 157
   paired, outcome sender              EV_SENDER               53                40 to 62
   paired, outcome joined              EV_JOINED               45                27 to 62
   outcome EV_TIMEOUT                  EV_TIMEOUT              44                32 to 65
   outcome EV_DRAINED                  EV_DRAINED              57                32 to 98
   dropped, outcome EV_STALE           EV_STALE                 0                  0 to 0
   dropped, outcome EV_RESET_LOST      EV_RESET_LOST            0                  0 to 0
   in flight at the end                INFLIGHT                 0                       0
   ==================================  ==============  ==========  ========  ============

   ==================================  ==============  ==========  ========  ============
   Packets                             Register           Counter     Bench         Model
   ==================================  ==============  ==========  ========  ============
   rxu packet starts taken                                              449
   rxd packet starts taken                                              215
   forwarded, coincidence              CO_FWD                 372                0 to 434
   forwarded, sent on txd                                               340
   forwarded, CDPs and true pairs      PR_FWD                  72                63 to 99
   forwarded, sent on txu                                                67
   own CDPs built                      CDP_SENT                94               72 to 121
   own CDPs and pairs sent on txu                                       151
   dropped                             CDP_NO_EVENT            22                15 to 29
   dropped                             CDP_DUPLICATE            1                  0 to 1
   ended, back at its source           CO_RETURNED             12                11 to 14
   dropped                             CO_FWD_DROP              0                 0 to 23
   dropped                             CO_LOCAL_DROP            0                       0
   dropped                             PR_FWD_DROP              0                       -
   dropped                             RXU_FLUSH               62                0 to 600
   dropped                             RXD_FLUSH               33                0 to 600
   dropped                             TXD_EXPIRED              0                       -
   dropped                             TXU_EXPIRED              0                       -
   dropped                             TXD_RESET_DROP          71               0 to 6000
   dropped                             TXU_RESET_DROP           8               0 to 6000
   dropped                             RXU_CRC_ERR              0                       -
   dropped                             RXU_FRAME_ERR            0                       -
   dropped                             RXU_OVERFLOW             0               0 to 6000
   dropped                             RXU_RESET_DROP           3                 0 to 36
   dropped                             RXD_CRC_ERR              0                       -
   dropped                             RXD_FRAME_ERR            0                       -
   dropped                             RXD_OVERFLOW             5               0 to 6000
   dropped                             RXD_RESET_DROP           4                 0 to 36
   ended, crossing rule                CDP_CROSSED             18                14 to 30
   ==================================  ==============  ==========  ========  ============

   ====================================================  ========  ========  ===========
   Balance                                                     In       Out  Unaccounted
   ====================================================  ========  ========  ===========
   events offered: cut, framing, outcomes, in flight          312       312            0
   events accepted: bench against EV_ACCEPTED                 306       306            0
   events cut: bench against EV_CUT                             6         6            0
   events accepted: published or dropped                      306       306            0
   rxu starts: receiver drops, flushed, read                  449       449            0
   txd written: sent, expired, reset drops                    678       678            0
   rxd starts: receiver drops, flushed, read                  215       215            0
   txu written: sent, expired, reset drops                    226       226            0
   PR_FWD_DROP: rxd and txu shares                              0         0            0
   ====================================================  ========  ========  ===========
   unaccounted for: 0
