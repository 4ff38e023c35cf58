Stop-and-restart run on the RTL
===============================

The bench's run ``+test=stops`` stops each of the five clocks six times during the
sustained workload's traffic, with the domain's reset held while its clock is absent,
and restarts it at a random phase. It ran on the RTL of commit 036bc46 (RTL unchanged
since the freeze at c22b076) with seed 1 and 30 stops (``make stops``). Every stop
falls at a random point of its clock's cycle. The first stop of each clock, and half
of the others, wait for that clock's case: a receive clock loses lock in mid-packet,
``clk_tx`` stops during its relock with words in both TX FIFOs (both neighbours report
a hold until ``FILLS`` shows words on both lanes), ``clk_sns`` stops in mid-event, and
``clk_core`` stops after a drain while three packets per link are still arriving.

Every event and packet is balanced against the counters, read through the register
port, the bench's own counts at the ports, and the reference model's bounds. Nothing
was unaccounted for, and every domain was back in service well within 64 of its own
cycles, counted as the interface document defines it (Resets, Back in service). The
receive clocks are back at the second edge, which the bench shows with a packet whose
start is sampled at that edge and which comes out forwarded.

In the first table, the reset time is when the reset pin fell, the phase is how far
into its clock's cycle (ns), the absence runs from the last rising edge before the
stop to the first after it (ns), and the time back in service is in the clock's own
cycles. The case column tells whether the stop waited for its clock's case (for the
core, a drain).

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
  12  core       27792.61      3.58       584.5  yes   drained, 6 rxu and 5 rxd packets arrived in reset        7
  13  tx         29667.26      1.73       597.9  no    FILLS read 6 txd and 4 txu words                         4
  14  rxu        31166.69      6.85       561.0  no    between packets                                          2
  15  tx         32805.63      7.81       753.1  no    FILLS read 10 txd and 10 txu words                       4
  16  sns        34143.21      6.11       702.5  no    beat 2 of 12 taken, event 202                            4
  17  core       37237.86      7.26       220.6  yes   drained, 4 rxu and 4 rxd packets arrived in reset       14
  18  tx         39005.85      2.10       902.0  yes   FILLS read 16 txd and 6 txu words                        4
  19  sns        40834.78      5.18       311.0  yes   beat 11 of 12 taken, event 236                           4
  20  core       43630.05      7.25       719.8  yes   drained, 5 rxu and 4 rxd packets arrived in reset       15
  21  rxu        45564.36      6.76       487.3  no    byte 2 of 8 of a coincidence packet                      2
  22  rxu        47402.03      0.29       575.7  yes   byte 2 of 8 of a coincidence packet                      2
  23  sns        49144.50      3.93       275.3  no    beat 1 of 12 taken, event 282                            4
  24  core       51834.29      2.35       485.8  yes   drained, 5 rxu and 3 rxd packets arrived in reset        8
  25  tx         53521.93      9.79       484.4  no    FILLS read 4 txd and 4 txu words                         4
  26  rxu        55171.87      0.82       886.1  no    byte 6 of 8 of a coincidence packet                      2
  27  rxu        57305.20      6.49       269.9  no    between packets                                          2
  28  rxd        59497.31     11.97       719.3  yes   byte 2 of 16 of a CDP                                    2
  29  core       63167.85      8.12       577.3  yes   drained, 6 rxu and 4 rxd packets arrived in reset        8
  30  sns        64772.98      7.11       800.7  no    beat 6 of 12 taken, event 368                            4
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
offered at the sensor port                                           383
accepted                            EV_ACCEPTED            377       377           377
dropped, cut by a sensor reset      EV_CUT                   6         6             6
dropped, framing                    EV_FRAMING               0                       -
published, written to txd           CO_LOCAL_SENT          377
published, sent on txd                                               324
dropped before publishing           CO_LOCAL_DROP            0                       0
paired, true pairs built            PAIR_FORMED             59        59      39 to 72
outcome EV_SINGLE                   EV_SINGLE              152              132 to 208
paired, outcome sender              EV_SENDER               59                50 to 67
paired, outcome joined              EV_JOINED               46                27 to 62
outcome EV_TIMEOUT                  EV_TIMEOUT              42                32 to 71
outcome EV_DRAINED                  EV_DRAINED              78               39 to 123
dropped, outcome EV_STALE           EV_STALE                 0                  0 to 0
dropped, outcome EV_RESET_LOST      EV_RESET_LOST            0                  0 to 0
in flight at the end                INFLIGHT                 0                       0
==================================  ==============  ==========  ========  ============

==================================  ==============  ==========  ========  ============
Packets                             Register           Counter     Bench         Model
==================================  ==============  ==========  ========  ============
rxu packet starts taken                                              481
rxd packet starts taken                                              221
forwarded, coincidence              CO_FWD                 394                0 to 464
forwarded, sent on txd                                               359
forwarded, CDPs and true pairs      PR_FWD                  80               71 to 111
forwarded, sent on txu                                                78
own CDPs built                      CDP_SENT               100               82 to 131
own CDPs and pairs sent on txu                                       148
dropped                             CDP_NO_EVENT            12                 8 to 20
dropped                             CDP_DUPLICATE            8                  4 to 8
ended, back at its source           CO_RETURNED             13                 9 to 15
dropped                             CO_FWD_DROP              0                 0 to 25
dropped                             CO_LOCAL_DROP            0                       0
dropped                             PR_FWD_DROP              0                       -
dropped                             RXU_FLUSH               67                0 to 600
dropped                             RXD_FLUSH               38                0 to 600
dropped                             TXD_EXPIRED              0                  0 to 1
dropped                             TXU_EXPIRED              0                       -
dropped                             TXD_RESET_DROP          88               0 to 6000
dropped                             TXU_RESET_DROP          13               0 to 6000
dropped                             RXU_CRC_ERR              0                       -
dropped                             RXU_FRAME_ERR            0                       -
dropped                             RXU_OVERFLOW             0               0 to 6000
dropped                             RXU_RESET_DROP           7                 0 to 36
dropped                             RXD_CRC_ERR              0                       -
dropped                             RXD_FRAME_ERR            0                       -
dropped                             RXD_OVERFLOW             7               0 to 6000
dropped                             RXD_RESET_DROP           5                 0 to 36
ended, crossing rule                CDP_CROSSED             12                 7 to 27
==================================  ==============  ==========  ========  ============

====================================================  ========  ========  ===========
Balance                                                     In       Out  Unaccounted
====================================================  ========  ========  ===========
events offered: cut, framing, outcomes, in flight          383       383            0
events accepted: bench against EV_ACCEPTED                 377       377            0
events cut: bench against EV_CUT                             6         6            0
events accepted: published or dropped                      377       377            0
rxu starts: receiver drops, flushed, read                  481       481            0
txd written: sent, expired, reset drops                    771       771            0
rxd starts: receiver drops, flushed, read                  221       221            0
txu written: sent, expired, reset drops                    239       239            0
PR_FWD_DROP: rxd and txu shares                              0         0            0
====================================================  ========  ========  ===========

unaccounted for: 0

Seeds 2 to 8 pass as well, with the same worst times except 14 core cycles for seed 4.
The run takes 2 to 3 seconds in the simulator, and 0.6 seconds in the build of the
sign-off bench check, so it is one of the bench runs in ``design.json``.

The workload's out-of-view partners are sent from beyond the near side (hops 5) in
this run, not as last-hop packets (hops 1). The core takes a last-hop packet without
a count, so one that a core stop flushes or a receiver reset drops could not be told
from one that was read, and the balance of the ``rxu`` link would not be exact.
Status packets from the neighbour pause for 24 cycles before and after a receive
clock's stop, because a status packet that the reset drops is counted and one that
is taken is not.

Not run, or open:

* Core stops without a drain. ``make stops-undrained`` makes every second core stop
  an undrained reset and keeps the balance exact. On this RTL it fails with the gaps
  that the specification lists as open items: seed 1 leaves one event (offered, no
  outcome), one coincidence packet (counted in ``CO_FWD``, never written to the
  FIFO) and one CDP (read from ``rxd``, never joined) unaccounted for, and seeds 2 to
  6 leave one to two items each.

  ==== ====== ========= ========= ========= =====
  Seed Events rxu link  txd FIFO  rxd link  Total
  ==== ====== ========= ========= ========= =====
  1    1      0         1         1         3
  2    0      0         2         0         2
  3    0      0         1         0         1
  4    0      0         1         1         2
  5    0      1         0         0         1
  6    0      0         1         0         1
  ==== ====== ========= ========= ========= =====

* The case of a cut ``rxd`` drop counted twice did not occur, because no packet
  was dropped for lack of room (``PR_FWD_DROP`` 0).
* The gate-level runs (``make stops-netlist``) were run on a layout built from this
  commit in a work folder with two layout threads, not on the final layout of record,
  and get their own record on that layout. There seed 1 passed at zero delay (4
  seconds) and with the slow corner's SDF delays from the routed layout (about 50
  seconds on three threads), with the same times back in service and nothing
  unaccounted for. Seeds 2 to 4 passed at zero delay and seeds 2 to 5 with delays.
  With delays, timing checks failed only at synchronizer first stages (83) and once
  at a reset synchronizer, as ``por_n`` rose. The fast corner's delays were not run.
* With delays, the transmit outputs go idle up to 3.3 ns after ``rst_tx_n`` falls
  (reset synchronizer, reset tree, the output flop's clear and the output buffer, at
  the slow corner), ``sns_ready`` 2.3 ns after ``rst_sns_n`` and ``cfg_ack`` 2.9 ns
  after ``rst_core_n``. The interface says only "at once", and the run judges these
  outputs 3.5 ns after the reset falls. It also keeps the resets and register
  requests it drives 2.4 ns from the clock edges, because within the clock's
  insertion delay of an edge the cycle that takes them moves by one, and the bench
  counts cycles at the pins.
* The first runs with delays exposed a fault of the reference model: an event that a
  drain closed before its own packet left the TX FIFO was still entered into the
  model's bin table, so a later event in that bin looked like a certain
  ``BIN_REPLACED``. The model now leaves such an event out.
* The sign-off bench check ran the new run with the others (17 of 17 items, 8.2
  seconds of simulation in all), and its gate-level check ran it on the synthesized
  and the routed netlist of the same layout from four starts each (20 of 20 items).
