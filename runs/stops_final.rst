Stop-and-restart runs on the release RTL and netlist
====================================================

The stop-and-restart test of the requirements (Targets, Stop and restart) ran with
seed 1 and 30 stops, six of each clock, on the RTL and on the final routed netlist of
the layout that runs r13 and r14 share, at commit 3baa498, in the clean clone with an
empty build folder that run r14 used (``make stops``, ``make stops-undrained`` and
``make stops-netlist``, which ``make checks`` runs). The bench's run ``+test=stops`` stops each clock at a random
phase during the sustained workload, holds the domain's reset while its clock is
absent and restarts it. The first stop of each clock, and about half the others, wait
for that clock's case: a receive clock loses lock in mid-packet, ``clk_tx`` stops
during its relock with words in both TX FIFOs, ``clk_sns`` stops in mid-event for
calibration, and ``clk_core`` stops after a drain while three packets per link are
still arriving.

Every event and packet is balanced three ways: the counters read through the register
port, the bench's own counts at the ports, and the reference model's bounds. The time
back in service is counted in the domain's own cycles as the interface defines it
(Resets, Back in service). In the stop tables the reset time is when the reset pin
fell, the phase is how far into its clock's cycle (ns), and the absence runs from the
last rising edge before the stop to the first after it (ns). The tables are the
report that the bench prints, pasted unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Delays
     - Unaccounted for
     - Worst back in service (core, sns, rxu, rxd, tx cycles; limit 64)
     - Run time
   * - RTL
     - none
     - 0
     - 15, 4, 2, 2, 4
     - 1 s
   * - RTL, every second core stop undrained
     - none
     - 0
     - 8, 4, 2, 2, 4; 264 after an undrained core stop
     - 1 s
   * - Routed netlist
     - zero delay
     - 0
     - 15, 4, 2, 2, 4
     - 5 s
   * - Routed netlist
     - slow corner, SDF from the routed layout
     - 0
     - 15, 4, 2, 2, 4
     - 49 s

The simulator takes SDF delays. The slow-corner run reads the SDF that the router
writes from the routed layout with the slow corner's libraries, and all 56,638 cells
matched. Its only timing-check messages are 84 at the first stages of synchronizers,
which a crossing is expected to give, and 6 before ``por_n`` rose. The SDF's scan-data
checks are taken out, since the kit's Liberty gives them no scan-enable condition, and
in that run inputs arrive at their clock's mean arrival, outputs are judged 4.4 ns
after a reset falls, and resets and register requests keep 2.5 ns from clock edges.
The fast corner's delays were not run.

RTL
---

====  =====  ============  ========  ==========  ====  ====================================================  ====
Stop  Clock    Reset (ns)     Phase      Absent  Case  Position in traffic                                   Back
====  =====  ============  ========  ==========  ====  ====================================================  ====
   1  tx          5170.39      0.95       433.7  yes   FILLS read 18 txd and 26 txu words                       4
   2  rxd         7320.42      2.38       741.1  yes   byte 4 of 16 of a CDP                                    2
   3  core       10992.81      4.25       487.4  yes   drained, 6 rxu and 4 rxd packets arrived in reset        7
   4  rxd        12851.81      5.50       223.2  no    between packets                                          2
   5  rxd        14525.12      9.22       397.6  yes   byte 3 of 16 of a CDP                                    2
   6  rxu        16425.63      9.23       765.8  yes   byte 4 of 8 of a coincidence packet                      2
   7  tx         18093.74     10.63       894.4  no    FILLS read 10 txd and 18 txu words                       4
   8  rxd        20131.64      8.51       392.2  yes   byte 2 of 16 of a CDP                                    2
   9  sns        21580.98      1.77       570.7  yes   beat 8 of 12 taken, event 132                            4
  10  sns        22755.54      5.63       427.2  yes   beat 11 of 12 taken, event 136                           4
  11  rxd        24332.31      2.55       429.2  no    between packets                                          2
  12  core       27684.19      3.58       584.5  yes   drained, 6 rxu and 5 rxd packets arrived in reset        8
  13  tx         29603.26      1.73       597.9  no    FILLS read 5 txd and 2 txu words                         4
  14  rxu        31102.69      6.85       561.0  no    between packets                                          2
  15  tx         32728.83      7.81       753.1  no    FILLS read 10 txd and 9 txu words                        4
  16  sns        34063.21      6.11       702.5  no    beat 1 of 12 taken, event 202                            4
  17  core       37162.80      7.26       220.6  yes   drained, 3 rxu and 4 rxd packets arrived in reset       15
  18  tx         38941.85      2.10       902.0  yes   FILLS read 16 txd and 6 txu words                        4
  19  sns        40764.78      5.18       311.0  yes   beat 11 of 12 taken, event 236                           4
  20  core       43529.97      7.25       719.8  yes   drained, 6 rxu and 4 rxd packets arrived in reset       15
  21  rxu        45461.96      6.76       487.3  no    between packets                                          2
  22  rxu        47299.63      0.29       575.7  yes   byte 2 of 8 of a coincidence packet                      2
  23  sns        49044.50      3.93       275.3  no    beat 1 of 12 taken, event 282                            4
  24  core       51742.55      2.35       485.8  yes   drained, 5 rxu and 4 rxd packets arrived in reset        7
  25  tx         53406.73      9.79       484.4  no    FILLS read 6 txd and 0 txu words                         4
  26  rxu        55056.67      0.82       886.1  no    between packets                                          2
  27  rxu        57190.00      6.49       269.9  no    between packets                                          2
  28  rxd        59492.96      7.62       720.2  yes   byte 2 of 16 of a CDP                                    2
  29  core       63373.04      4.81       500.5  yes   drained, 5 rxu and 4 rxd packets arrived in reset       15
  30  sns        64838.80      2.93       197.2  no    beat 4 of 12 taken, event 370                            4
====  =====  ============  ========  ==========  ====  ====================================================  ====

=====  =====  ===============  ============================  ======  ======
Clock  Stops    With its case         Worst back in service   Limit  Result
=====  =====  ===============  ============================  ======  ======
core       6                6                            15      64  pass
sns        6                3                             4      64  pass
rxu        6                2                             2      64  pass
rxd        6                4                             2      64  pass
tx         6                2                             4      64  pass
=====  =====  ===============  ============================  ======  ======

==================================  ==============  ==========  ========  ============
Events                              Register           Counter     Bench         Model
==================================  ==============  ==========  ========  ============
offered at the sensor port                                           386
accepted                            EV_ACCEPTED            380       380           380
dropped, cut by a sensor reset      EV_CUT                   6         6             6
dropped, framing                    EV_FRAMING               0                       -
published, written to txd           CO_LOCAL_SENT          380
published, sent on txd                                               327
dropped before publishing           CO_LOCAL_DROP            0                       0
paired, true pairs built            PAIR_FORMED             59        59      37 to 73
outcome EV_SINGLE                   EV_SINGLE              152              132 to 214
paired, outcome sender              EV_SENDER               60                51 to 68
paired, outcome joined              EV_JOINED               47                26 to 64
outcome EV_TIMEOUT                  EV_TIMEOUT              43                31 to 77
outcome EV_DRAINED                  EV_DRAINED              78               37 to 128
dropped, outcome EV_STALE           EV_STALE                 0                  0 to 0
dropped, outcome EV_RESET_LOST      EV_RESET_LOST            0                  0 to 0
in flight at the end                INFLIGHT                 0                       0
==================================  ==============  ==========  ========  ============

==================================  ==============  ==========  ========  ============
Packets                             Register           Counter     Bench         Model
==================================  ==============  ==========  ========  ============
rxu packet starts taken                                              483
rxd packet starts taken                                              222
forwarded, coincidence              CO_FWD                 393                0 to 466
forwarded, sent on txd                                               359
forwarded, CDPs and true pairs      PR_FWD                  79               72 to 111
forwarded, sent on txu                                                76
own CDPs built                      CDP_SENT               103               82 to 134
own CDPs and pairs sent on txu                                       151
dropped                             CDP_NO_EVENT            12                 8 to 21
dropped                             CDP_DUPLICATE            8                  4 to 8
ended, back at its source           CO_RETURNED             14                11 to 15
dropped                             CO_FWD_DROP              0                 0 to 25
dropped                             CO_LOCAL_DROP            0                       0
dropped                             PR_FWD_DROP              0                       -
dropped                             RXU_FLUSH               70                0 to 600
dropped                             RXD_FLUSH               38                0 to 600
dropped                             TXD_EXPIRED              0                       -
dropped                             TXU_EXPIRED              0                       -
dropped                             TXD_RESET_DROP          87               0 to 6000
dropped                             TXU_RESET_DROP          14               0 to 6000
dropped                             RXU_CRC_ERR              0                       -
dropped                             RXU_FRAME_ERR            0                       -
dropped                             RXU_OVERFLOW             0               0 to 6000
dropped                             RXU_RESET_DROP           6                 0 to 36
dropped                             RXD_CRC_ERR              0                       -
dropped                             RXD_FRAME_ERR            0                       -
dropped                             RXD_OVERFLOW             8               0 to 6000
dropped                             RXD_RESET_DROP           4                 0 to 36
ended, crossing rule                CDP_CROSSED             14                 7 to 30
==================================  ==============  ==========  ========  ============

====================================================  ========  ========  ===========
Balance                                                     In       Out  Unaccounted
====================================================  ========  ========  ===========
events offered: cut, framing, outcomes, in flight          386       386            0
events accepted: bench against EV_ACCEPTED                 380       380            0
events cut: bench against EV_CUT                             6         6            0
events accepted: published or dropped                      380       380            0
rxu starts: receiver drops, flushed, read                  483       483            0
txd written: sent, expired, reset drops                    773       773            0
rxd starts: receiver drops, flushed, read                  222       222            0
txu written: sent, expired, reset drops                    241       241            0
PR_FWD_DROP: rxd and txu shares                              0         0            0
====================================================  ========  ========  ===========

Every second core stop undrained
--------------------------------

The same run with ``+undrained``: every second core stop is taken without a drain, so
the core reset discards work in flight, which the counters count where it is lost. The
limit of 64 cycles applies to the drained stop that the requirements describe. After a
core reset without a drain the core sweeps its bin index for 256 cycles before it
matches again (interface, Resets), which the last row gives without a limit.

=====  =====  ===============  ============================  ======  ======
Clock  Stops    With its case         Worst back in service   Limit  Result
=====  =====  ===============  ============================  ======  ======
core       6                3                             8      64  pass
sns        6                4                             4      64  pass
rxu        6                3                             2      64  pass
rxd        6                4                             2      64  pass
tx         6                2                             4      64  pass
core       3        undrained                           264       -  -
=====  =====  ===============  ============================  ======  ======

====================================================  ========  ========  ===========
Balance                                                     In       Out  Unaccounted
====================================================  ========  ========  ===========
events offered: cut, framing, outcomes, in flight          370       370            0
events accepted: bench against EV_ACCEPTED                 364       364            0
events cut: bench against EV_CUT                             6         6            0
events accepted: published or dropped                      364       352            0
rxu starts: receiver drops, flushed, read                  471       471            0
txd written: sent, expired, reset drops                    734       734            0
rxd starts: receiver drops, flushed, read                  216       216            0
txu written: sent, expired, reset drops                    231       231            0
PR_FWD_DROP: rxd and txu shares                              0         0            0
====================================================  ========  ========  ===========

Routed netlist, zero delay
--------------------------

====  =====  ============  ========  ==========  ====  ====================================================  ====
Stop  Clock    Reset (ns)     Phase      Absent  Case  Position in traffic                                   Back
====  =====  ============  ========  ==========  ====  ====================================================  ====
   1  tx          5170.39      0.95       433.7  yes   FILLS read 18 txd and 26 txu words                       4
   2  rxd         7320.42      2.38       741.1  yes   byte 4 of 16 of a CDP                                    2
   3  core       10992.81      4.25       487.4  yes   drained, 6 rxu and 4 rxd packets arrived in reset        7
   4  rxd        12851.81      5.50       223.2  no    between packets                                          2
   5  rxd        14525.12      9.22       397.6  yes   byte 3 of 16 of a CDP                                    2
   6  rxu        16425.63      9.23       765.8  yes   byte 4 of 8 of a coincidence packet                      2
   7  tx         18093.74     10.63       894.4  no    FILLS read 10 txd and 18 txu words                       4
   8  rxd        20131.64      8.51       392.2  yes   byte 2 of 16 of a CDP                                    2
   9  sns        21580.98      1.77       570.7  yes   beat 8 of 12 taken, event 132                            4
  10  sns        22755.54      5.63       427.2  yes   beat 11 of 12 taken, event 136                           4
  11  rxd        24332.31      2.55       429.2  no    between packets                                          2
  12  core       27684.19      3.58       584.5  yes   drained, 6 rxu and 5 rxd packets arrived in reset        8
  13  tx         29603.26      1.73       597.9  no    FILLS read 5 txd and 2 txu words                         4
  14  rxu        31102.69      6.85       561.0  no    between packets                                          2
  15  tx         32728.83      7.81       753.1  no    FILLS read 10 txd and 9 txu words                        4
  16  sns        34063.21      6.11       702.5  no    beat 1 of 12 taken, event 202                            4
  17  core       37162.80      7.26       220.6  yes   drained, 3 rxu and 4 rxd packets arrived in reset       15
  18  tx         38941.85      2.10       902.0  yes   FILLS read 16 txd and 6 txu words                        4
  19  sns        40764.78      5.18       311.0  yes   beat 11 of 12 taken, event 236                           4
  20  core       43529.97      7.25       719.8  yes   drained, 6 rxu and 4 rxd packets arrived in reset       15
  21  rxu        45461.96      6.76       487.3  no    between packets                                          2
  22  rxu        47299.63      0.29       575.7  yes   byte 2 of 8 of a coincidence packet                      2
  23  sns        49044.50      3.93       275.3  no    beat 1 of 12 taken, event 282                            4
  24  core       51742.55      2.35       485.8  yes   drained, 5 rxu and 4 rxd packets arrived in reset        7
  25  tx         53406.73      9.79       484.4  no    FILLS read 6 txd and 0 txu words                         4
  26  rxu        55056.67      0.82       886.1  no    between packets                                          2
  27  rxu        57190.00      6.49       269.9  no    between packets                                          2
  28  rxd        59492.96      7.62       720.2  yes   byte 2 of 16 of a CDP                                    2
  29  core       63373.04      4.81       500.5  yes   drained, 5 rxu and 4 rxd packets arrived in reset       15
  30  sns        64838.80      2.93       197.2  no    beat 4 of 12 taken, event 370                            4
====  =====  ============  ========  ==========  ====  ====================================================  ====

=====  =====  ===============  ============================  ======  ======
Clock  Stops    With its case         Worst back in service   Limit  Result
=====  =====  ===============  ============================  ======  ======
core       6                6                            15      64  pass
sns        6                3                             4      64  pass
rxu        6                2                             2      64  pass
rxd        6                4                             2      64  pass
tx         6                2                             4      64  pass
=====  =====  ===============  ============================  ======  ======

==================================  ==============  ==========  ========  ============
Events                              Register           Counter     Bench         Model
==================================  ==============  ==========  ========  ============
offered at the sensor port                                           386
accepted                            EV_ACCEPTED            380       380           380
dropped, cut by a sensor reset      EV_CUT                   6         6             6
dropped, framing                    EV_FRAMING               0                       -
published, written to txd           CO_LOCAL_SENT          380
published, sent on txd                                               327
dropped before publishing           CO_LOCAL_DROP            0                       0
paired, true pairs built            PAIR_FORMED             59        59      37 to 73
outcome EV_SINGLE                   EV_SINGLE              152              132 to 214
paired, outcome sender              EV_SENDER               60                51 to 68
paired, outcome joined              EV_JOINED               47                26 to 64
outcome EV_TIMEOUT                  EV_TIMEOUT              43                31 to 77
outcome EV_DRAINED                  EV_DRAINED              78               37 to 128
dropped, outcome EV_STALE           EV_STALE                 0                  0 to 0
dropped, outcome EV_RESET_LOST      EV_RESET_LOST            0                  0 to 0
in flight at the end                INFLIGHT                 0                       0
==================================  ==============  ==========  ========  ============

==================================  ==============  ==========  ========  ============
Packets                             Register           Counter     Bench         Model
==================================  ==============  ==========  ========  ============
rxu packet starts taken                                              483
rxd packet starts taken                                              222
forwarded, coincidence              CO_FWD                 393                0 to 466
forwarded, sent on txd                                               359
forwarded, CDPs and true pairs      PR_FWD                  79               72 to 111
forwarded, sent on txu                                                76
own CDPs built                      CDP_SENT               103               82 to 134
own CDPs and pairs sent on txu                                       151
dropped                             CDP_NO_EVENT            12                 8 to 21
dropped                             CDP_DUPLICATE            8                  4 to 8
ended, back at its source           CO_RETURNED             14                11 to 15
dropped                             CO_FWD_DROP              0                 0 to 25
dropped                             CO_LOCAL_DROP            0                       0
dropped                             PR_FWD_DROP              0                       -
dropped                             RXU_FLUSH               70                0 to 600
dropped                             RXD_FLUSH               38                0 to 600
dropped                             TXD_EXPIRED              0                       -
dropped                             TXU_EXPIRED              0                       -
dropped                             TXD_RESET_DROP          87               0 to 6000
dropped                             TXU_RESET_DROP          14               0 to 6000
dropped                             RXU_CRC_ERR              0                       -
dropped                             RXU_FRAME_ERR            0                       -
dropped                             RXU_OVERFLOW             0               0 to 6000
dropped                             RXU_RESET_DROP           6                 0 to 36
dropped                             RXD_CRC_ERR              0                       -
dropped                             RXD_FRAME_ERR            0                       -
dropped                             RXD_OVERFLOW             8               0 to 6000
dropped                             RXD_RESET_DROP           4                 0 to 36
ended, crossing rule                CDP_CROSSED             14                 7 to 30
==================================  ==============  ==========  ========  ============

====================================================  ========  ========  ===========
Balance                                                     In       Out  Unaccounted
====================================================  ========  ========  ===========
events offered: cut, framing, outcomes, in flight          386       386            0
events accepted: bench against EV_ACCEPTED                 380       380            0
events cut: bench against EV_CUT                             6         6            0
events accepted: published or dropped                      380       380            0
rxu starts: receiver drops, flushed, read                  483       483            0
txd written: sent, expired, reset drops                    773       773            0
rxd starts: receiver drops, flushed, read                  222       222            0
txu written: sent, expired, reset drops                    241       241            0
PR_FWD_DROP: rxd and txu shares                              0         0            0
====================================================  ========  ========  ===========

Routed netlist, slow-corner delays
----------------------------------

====  =====  ============  ========  ==========  ====  ====================================================  ====
Stop  Clock    Reset (ns)     Phase      Absent  Case  Position in traffic                                   Back
====  =====  ============  ========  ==========  ====  ====================================================  ====
   1  tx          5185.17      2.93       433.7  yes   FILLS read 18 txd and 26 txu words                       4
   2  rxd         7325.23      7.19       736.1  yes   byte 4 of 16 of a CDP                                    2
   3  core       10851.55      4.77       466.6  yes   drained, 6 rxu and 3 rxd packets arrived in reset       15
   4  rxd        12515.69      7.12       842.1  no    between packets                                          2
   5  rxd        14574.46      7.79       659.4  yes   byte 4 of 16 of a CDP                                    2
   6  rxu        16641.64      7.64       377.8  yes   byte 4 of 8 of a coincidence packet                      2
   7  tx         18743.99      8.08       176.5  yes   FILLS read 22 txd and 24 txu words                       4
   8  rxd        20132.20      3.75       251.4  yes   byte 4 of 16 of a CDP                                    2
   9  sns        21293.54      4.33       535.1  yes   beat 6 of 12 taken, event 131                            4
  10  sns        22438.56      4.28       471.0  no    beat 2 of 12 taken, event 136                            4
  11  rxd        24071.11      4.89       582.0  no    between packets                                          2
  12  core       27473.42      5.42       278.4  yes   drained, 4 rxu and 5 rxd packets arrived in reset        8
  13  tx         28800.74      6.68       806.1  no    FILLS read 4 txd and 0 txu words                         4
  14  rxu        31031.27      3.50       466.7  yes   byte 1 of 8 of a coincidence packet                      2
  15  tx         32528.27      9.75       360.5  no    FILLS read 4 txd and 3 txu words                         4
  16  sns        33707.85      2.59       215.3  yes   beat 7 of 12 taken, event 204                            4
  17  core       36182.68      4.55       590.7  yes   drained, 5 rxu and 4 rxd packets arrived in reset        7
  18  tx         37981.62      8.19       194.1  no    FILLS read 4 txd and 0 txu words                         4
  19  sns        38875.16      4.55       562.3  yes   beat 1 of 12 taken, event 224                            4
  20  core       41727.86      5.04       303.4  yes   drained, 5 rxu and 3 rxd packets arrived in reset       15
  21  rxu        43415.63      4.33       260.3  yes   byte 2 of 8 of a coincidence packet                      2
  22  rxu        44955.18      3.54       340.2  no    between packets                                          2
  23  sns        46226.64      3.77       311.4  yes   beat 4 of 12 taken, event 264                            4
  24  core       49154.46      5.87       628.5  yes   drained, 6 rxu and 5 rxd packets arrived in reset        8
  25  tx         50923.17      6.83       264.0  no    FILLS read 8 txd and 4 txu words                         4
  26  rxu        52353.59      8.96       669.9  no    between packets                                          2
  27  rxu        54339.86      6.90       836.8  yes   byte 5 of 8 of a coincidence packet                      2
  28  rxd        56439.55      8.92       646.1  no    between packets                                          2
  29  core       60257.65      5.52       721.7  yes   drained, 5 rxu and 4 rxd packets arrived in reset       15
  30  sns        61950.80      6.53       293.3  yes   beat 1 of 12 taken, event 347                            4
====  =====  ============  ========  ==========  ====  ====================================================  ====

=====  =====  ===============  ============================  ======  ======
Clock  Stops    With its case         Worst back in service   Limit  Result
=====  =====  ===============  ============================  ======  ======
core       6                6                            15      64  pass
sns        6                5                             4      64  pass
rxu        6                4                             2      64  pass
rxd        6                3                             2      64  pass
tx         6                2                             4      64  pass
=====  =====  ===============  ============================  ======  ======

==================================  ==============  ==========  ========  ============
Events                              Register           Counter     Bench         Model
==================================  ==============  ==========  ========  ============
offered at the sensor port                                           366
accepted                            EV_ACCEPTED            360       360           360
dropped, cut by a sensor reset      EV_CUT                   6         6             6
dropped, framing                    EV_FRAMING               0                       -
published, written to txd           CO_LOCAL_SENT          360
published, sent on txd                                               322
dropped before publishing           CO_LOCAL_DROP            0                       0
paired, true pairs built            PAIR_FORMED             61        61      39 to 72
outcome EV_SINGLE                   EV_SINGLE              133              117 to 206
paired, outcome sender              EV_SENDER               54                45 to 63
paired, outcome joined              EV_JOINED               52                31 to 64
outcome EV_TIMEOUT                  EV_TIMEOUT              45                32 to 78
outcome EV_DRAINED                  EV_DRAINED              76               25 to 123
dropped, outcome EV_STALE           EV_STALE                 0                  0 to 0
dropped, outcome EV_RESET_LOST      EV_RESET_LOST            0                  0 to 0
in flight at the end                INFLIGHT                 0                       0
==================================  ==============  ==========  ========  ============

==================================  ==============  ==========  ========  ============
Packets                             Register           Counter     Bench         Model
==================================  ==============  ==========  ========  ============
rxu packet starts taken                                              482
rxd packet starts taken                                              221
forwarded, coincidence              CO_FWD                 395                0 to 465
forwarded, sent on txd                                               368
forwarded, CDPs and true pairs      PR_FWD                  75               64 to 107
forwarded, sent on txu                                                74
own CDPs built                      CDP_SENT                99               77 to 139
own CDPs and pairs sent on txu                                       153
dropped                             CDP_NO_EVENT            13                11 to 20
dropped                             CDP_DUPLICATE            7                  1 to 8
ended, back at its source           CO_RETURNED             11                 9 to 15
dropped                             CO_FWD_DROP              0                 0 to 25
dropped                             CO_LOCAL_DROP            0                       0
dropped                             PR_FWD_DROP              0                       -
dropped                             RXU_FLUSH               71                0 to 600
dropped                             RXD_FLUSH               37                0 to 600
dropped                             TXD_EXPIRED              0                       -
dropped                             TXU_EXPIRED              0                       -
dropped                             TXD_RESET_DROP          65               0 to 6000
dropped                             TXU_RESET_DROP           8               0 to 6000
dropped                             RXU_CRC_ERR              0                       -
dropped                             RXU_FRAME_ERR            0                       -
dropped                             RXU_OVERFLOW             0               0 to 6000
dropped                             RXU_RESET_DROP           5                 0 to 36
dropped                             RXD_CRC_ERR              0                       -
dropped                             RXD_FRAME_ERR            0                       -
dropped                             RXD_OVERFLOW             7               0 to 6000
dropped                             RXD_RESET_DROP           4                 0 to 36
ended, crossing rule                CDP_CROSSED             17                10 to 31
==================================  ==============  ==========  ========  ============

====================================================  ========  ========  ===========
Balance                                                     In       Out  Unaccounted
====================================================  ========  ========  ===========
events offered: cut, framing, outcomes, in flight          366       366            0
events accepted: bench against EV_ACCEPTED                 360       360            0
events cut: bench against EV_CUT                             6         6            0
events accepted: published or dropped                      360       360            0
rxu starts: receiver drops, flushed, read                  482       482            0
txd written: sent, expired, reset drops                    755       755            0
rxd starts: receiver drops, flushed, read                  221       221            0
txu written: sent, expired, reset drops                    235       235            0
PR_FWD_DROP: rxd and txu shares                              0         0            0
====================================================  ========  ========  ===========
