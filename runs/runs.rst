Runs
====

Each row is a run that decided something; its record is the file named in the
first column. Slack is at the slow corner with 5 % derates and the setup
uncertainty; hold is the worst of the slow and fast corners. Before the clock
tree, clocks are ideal. "Flow" figures come from the router's own extraction,
"sign-off" figures from the sign-off run's. Area is the standard-cell area, or
utilization of cells and macros over the core less the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 11 8 10 9 8 14

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01_first_synthesis
     - 4f3d47e
     - synthesis
     - -1.40 (estimate)
     - -
     - -
     - -
     - -
     - 0.820 mm2, 46,713 cells
   * - r02_outline (planned outline)
     - 4f3d47e
     - placement
     - +0.55
     - 0
     - -
     - -
     - -
     - 56.4 %
   * - r02_outline (derived outline)
     - 4f3d47e
     - placement
     - +0.87
     - 0
     - -
     - -
     - -
     - 51.9 %
   * - r03_wire_length (400 um limit)
     - 4f3d47e
     - placement
     - -1.53
     - -13.1
     - -
     - -
     - -
     - 56.8 %
   * - r04_power_grid
     - 4f3d47e
     - power grid
     - -
     - -
     - -
     - -
     - -
     - -
   * - r05_clock_tree
     - 0954a54
     - clock tree
     - met
     - 0
     - met
     - -
     - -
     - 53 %
   * - r06_hold_after_extraction
     - 0954a54
     - final (flow)
     - met
     - 0
     - -0.511, then +0.031
     - 0
     - 0
     - 53 %
   * - r07_reset_spread
     - 0954a54
     - final (flow)
     - met
     - 0
     - met
     - 0
     - 0
     - 53 %
   * - r08_first_signoff
     - 0954a54
     - sign-off
     - +0.617
     - 0
     - +0.042
     - 0
     - 0
     - 1.083 mm2
   * - r09_signoff
     - c22b076
     - sign-off
     - +0.694
     - 0
     - +0.040
     - 0
     - 0
     - 1.084 mm2, 54.2 %
   * - r10_signoff
     - c22b076
     - sign-off pass
     - +0.694
     - 0
     - +0.040
     - 0
     - 0
     - 1.084 mm2, 54.2 %
   * - r11_frozen_outline (r11a, outline)
     - c22b076
     - sign-off (slack only)
     - +0.825
     - 0
     - +0.029
     - 0
     - 0
     - 1.088 mm2, 53.1 %
   * - r11_frozen_outline (r11b, input hold margin)
     - c22b076
     - sign-off (slack only)
     - +0.834
     - 0
     - +0.069
     - 0
     - 0
     - 53.1 %
   * - stops_rtl (before the changes after freeze)
     - c22b076
     - stop-and-restart run, RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - r12_changes_after_freeze (r12a, F1 first part)
     - 0668d15
     - sign-off (all but record)
     - +0.282 (shift)
     - 0
     - +0.081
     - 0
     - 0
     - 1.093 mm2, 53.2 %
   * - r12_changes_after_freeze (r12b, F1 to F6)
     - e4fa37f
     - final (flow)
     - +1.283 (flow)
     - 0
     - +0.074 (flow)
     - 0
     - 0
     - 1.110 mm2, 53.6 % (fails)
   * - r12_changes_after_freeze (tie cells merged on SRAM pins, undone)
     - e4fa37f
     - final (flow)
     - +0.978 (flow)
     - 0
     - +0.071 (flow)
     - 0
     - 0
     - 1.111 mm2, 53.7 % (fails)
   * - r12_changes_after_freeze (synthesis at high effort, not taken)
     - e4fa37f
     - synthesis
     - -1.17 (estimate)
     - -
     - -
     - -
     - -
     - 0.874 mm2 (2,000 um2 less)
   * - r12_changes_after_freeze (r12c, widened core)
     - e4fa37f
     - final (flow)
     - +1.284 (flow)
     - 0
     - +0.081 (flow)
     - 0
     - 0
     - 1.112 mm2, 53.4 %
   * - r13_signoff
     - b7bcc39
     - sign-off pass
     - +0.514 (shift), +1.133 (func)
     - 0
     - +0.056
     - 0
     - 0
     - 1.110 mm2, 53.3 %
   * - stops_final
     - 3baa498
     - stop-and-restart runs, RTL and routed netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - r14_release (first make signoff, c85d505)
     - c85d505
     - project checks (views' bad input failed)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r14_release (signoff run --release)
     - c85d505
     - release pass
     - +0.514 (shift), +1.133 (func)
     - 0
     - +0.056
     - 0
     - 0
     - 1.110 mm2, 53.3 %
   * - r14_release
     - 0deaf2d
     - release (make signoff, --release)
     - +0.514 (shift), +1.133 (func)
     - 0
     - +0.056
     - 0
     - 0
     - 1.110 mm2, 53.3 %
   * - r15_eco_stop_fields
     - 2e3538a and the release 1.1 patch (sha256 11f1b63b)
     - ECO to GDS, project checks in part
     - +1.322 (func, flow)
     - 0
     - +0.078 (flow)
     - -
     - 0
     - 1.115 mm2, 53.5 %
   * - stops_eco (release netlist, fast corner)
     - 0deaf2d
     - stop-and-restart run with fast-corner delays on the release netlist: failed,
       TXU_STATUS 31 against 29 status packets seen (row F7)
     - -
     - -
     - -
     - -
     - -
     - -
   * - stops_eco
     - a898f15
     - stop-and-restart runs of release 1.1, RTL and routed netlist at both corners
     - -
     - -
     - -
     - -
     - -
     - -
   * - r16_eco_signoff (r16)
     - 052708a
     - sign-off of release 1.1, failed on the clock slew of one new leaf
     - +0.489 (shift), +1.162 (func)
     - 0
     - +0.056
     - 0
     - 0
     - 1.115 mm2, 53.5 %
   * - r16_eco_signoff (r17)
     - a898f15
     - sign-off pass of release 1.1
     - +0.503 (shift), +1.161 (func)
     - 0
     - +0.056
     - 0
     - 0
     - 1.116 mm2, 53.5 %
   * - r18_power_baseline
     - a898f15
     - release 1.1 rebuilt from its commit, power split, derivation of release 2.0
     - -
     - -
     - -
     - -
     - -
     - 77.4 mW, 40.4 mW expected
   * - r19_gated_layout (release 1.x outline)
     - aabfc46
     - routed layout of release 2.0 on release 1.x's outline
     - +1.342 (flow)
     - 0
     - -
     - 0
     - -
     - 52.4 %
   * - r19_gated_layout (derived outline)
     - aabfc46
     - routed layout of release 2.0 on its own outline
     - +1.266 (flow)
     - 0
     - +0.079 (flow)
     - 0
     - -
     - 1.076 mm2, 53.1 %
   * - r20_release_2_0 (power before routing)
     - aabfc46
     - sign-off power check on the tree step's layout: error, no routed net to extract
     - -
     - -
     - -
     - -
     - -
     - -
   * - r20_release_2_0 (stopped clone)
     - aabfc46
     - make signoff at 0239e56, stopped: the recorded figures were release 1.0's
     - -
     - -
     - -
     - -
     - -
     - -
   * - r20_release_2_0 (r20)
     - aabfc46
     - first whole sign-off run of release 2.0 on the working build, with the record
     - +0.755 (shift), +1.184 (func)
     - 0
     - +0.057
     - 0
     - 0
     - 1.076 mm2, 41.08 mW
   * - r20_release_2_0 (r21)
     - aabfc46
     - make signoff at e0ab08b in a clean clone
     - +0.755 (shift), +1.184 (func)
     - 0
     - +0.057
     - 0
     - 0
     - 1.076 mm2, 41.08 mW
   * - r20_release_2_0 (r22)
     - aabfc46
     - signoff run --release on the same layout
     - +0.755 (shift), +1.184 (func)
     - 0
     - +0.057
     - 0
     - 0
     - 1.076 mm2, 41.08 mW
   * - r23_release_2_1 (release 2.0 rebuilt)
     - aabfc46
     - make release-layout-2.0: DEF and GDS equal to run r21's
     - -
     - -
     - -
     - -
     - -
     - -
   * - r23_release_2_1 (first spare layout)
     - aabfc46
     - routed with 20 spare groups, sign-off logic and timing checks
     - met (figure not recorded)
     - 0
     - met (figure not recorded)
     - 0
     - -
     - 53.26 %
   * - r23_release_2_1 (second spare layout)
     - aabfc46
     - routed with the review's fixes, sign-off subset with the record
     - +1.276 (shift), +0.979 (func)
     - 0
     - +0.051
     - 0
     - -
     - 1.080 mm2, 53.23 %, 40.85 mW
   * - r23_release_2_1 (failed clone)
     - aabfc46
     - make signoff at 17d7610, failed at scan shift: the spare flops were counted as
       flops off the chains (fixed in 3888c8c)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r23_release_2_1 (r24, r25)
     - aabfc46
     - make signoff at 3888c8c and --release, cut off by a machine shutdown
     - -
     - -
     - -
     - -
     - -
     - -
   * - r23_release_2_1 (r26)
     - aabfc46
     - make signoff at 3888c8c in a clean clone: SIGNOFF PASS
     - +1.276 (shift), +0.979 (func)
     - 0
     - +0.051
     - 0
     - 0
     - 1.080 mm2, 53.23 %, 40.85 mW
   * - r23_release_2_1 (r27)
     - aabfc46
     - signoff run --release on the same layout: SIGNOFF PASS
     - +1.276 (shift), +0.979 (func)
     - 0
     - +0.051
     - 0
     - 0
     - 1.080 mm2, 53.23 %, 40.85 mW
   * - r28_release_2_2 (r28, first layout)
     - 68c25e4
     - placement: stopped, two clock gates 59 and 92 um from a centroid inside a macro
     - -
     - -
     - -
     - -
     - -
     - -
   * - r28_release_2_2 (r28, repairs merged)
     - 22c464d
     - GDS, flow figures
     - +1.168 (func)
     - 0
     - +0.083
     - 0
     - 0
     - 1.111 mm2, 54.05 %
   * - r28_release_2_2 (r28, function checks)
     - 22c464d
     - sign-off function checks at 4ab6b56: FAIL, mutants 24 of 30 over all modules
     - -
     - -
     - -
     - -
     - -
     - -
   * - r28_release_2_2 (r28, project checks)
     - 22c464d
     - project checks on the working layout: FAIL, scan shift by file dates, the stop
       runs' bad input unchanged, one event unaccounted at seed 2 with slow delays
     - +1.168 (func)
     - 0
     - +0.083
     - 0
     - 0
     - 1.111 mm2, 54.05 %
   * - r28_release_2_2 (r29)
     - 22c464d
     - signoff run --record on the working layout
     - +0.242 (shift), +1.071 (func)
     - 0
     - +0.058
     - 0
     - 0
     - 1.111 mm2, 54.05 %, 42.54 mW
   * - r28_release_2_2 (r30)
     - 22c464d
     - make signoff at 51c174d in a clean clone: SIGNOFF PASS
     - +0.242 (shift), +1.071 (func)
     - 0
     - +0.058
     - 0
     - 0
     - 1.111 mm2, 54.05 %, 42.54 mW
   * - r28_release_2_2 (r31)
     - 22c464d
     - signoff run --release on the same layout: SIGNOFF PASS
     - +0.242 (shift), +1.071 (func)
     - 0
     - +0.058
     - 0
     - 0
     - 1.111 mm2, 54.05 %, 42.54 mW
   * - r28_release_2_2 (r32)
     - 22c464d
     - config_timing on both releases' final netlists with slow-corner delays: passes on
       2.2, 8 setup checks fail on 2.1 (lanes and rxd receiver)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r33_interface_figures (probe outside the repository)
     - 22c464d
     - eleven bench runs with a probe of the interface figures: the coincidence fill
       trailed the true fill by 14 words with ``clk_tx`` at a third of its rate, so the
       bounds are stated at nominal rates
     - -
     - -
     - -
     - -
     - -
     - -
   * - r33_interface_figures (first ``make probe-interface``)
     - 22c464d
     - FAIL: 2 of 12 runs could not read their sources, the runs sharing one file list
     - -
     - -
     - -
     - -
     - -
     - -
   * - r33_interface_figures (r33)
     - 22c464d
     - ``make probe-interface`` at cd31ffd: 12 of 12 runs, lookups E0 at core edge 4,
       fill -9..+6 and -6..+2 words at nominal rates, drops at least 5 cycles apart; the
       bad input exits 2
     - -
     - -
     - -
     - -
     - -
     - -
   * - r33_interface_figures (``make ci`` at 80c79c9)
     - 22c464d
     - FAIL: started without ``FLOW_HOME``, 11 layout steps failed, 8 passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - r33_interface_figures (``make ci`` at 2c45b51)
     - 22c464d
     - FAIL: 19 of 19 steps, the clone deleted and laid anew under the running checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - r33_interface_figures (``make ci`` at 2c567e0 and cd31ffd)
     - 22c464d
     - 19 of 19 steps passed in a clean clone with an empty HOME, about 8 minutes each
     - -
     - -
     - -
     - -
     - -
     - -
