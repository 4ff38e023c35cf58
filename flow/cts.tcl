set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $results/cts

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/place/$design.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_TCL)]} {
    source $::env(ESTIMATE_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set units [$block getDefUnits]
set core  [$block getCoreArea]
set db    [ord::get_db]
set fanout_limit 8
set new_cells {}

proc um {value} {
    expr {double($value) / $::units}
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc new_cell {master name location input output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::new_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            $iterm connect [expr {[$iterm isOutputSignal] ? $output : $input}]
        }
    }
    lassign $location x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x - $width / 2, [$::core xMin]), [$::core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$::core yMin]), [$::core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# reset trees
# each domain's synchronized resets (por_D_n, arst_D_n and srst_D_n, behind the test
# bypass) are rebuilt as buffer trees of equal depth, every leaf cluster of at most
# eight loads, so that one clock edge releases the whole domain. Loads of the
# opposite polarity get a tree of their own behind one inverter at the root
proc split_evenly {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set first [expr {$parts / 2}]
    set cut [expr {round(double([llength $sinks]) * $first / $parts)}]
    concat [split_evenly [lrange $sorted 0 $cut-1] $first] [split_evenly [lrange $sorted $cut end] [expr {$parts - $first}]]
}
proc centroid {sinks} {
    set n [llength $sinks]
    list [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / $n}] \
         [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $n}]
}
proc grow_tree {net sinks levels prefix} {
    if {$levels == 0} {
        foreach sink $sinks {
            [lindex $sink 2] connect $net
        }
        return
    }
    set capacity [expr {int(pow($::fanout_limit, $levels))}]
    set parts [expr {max(1, ($capacity - 1 + [llength $sinks]) / $capacity)}]
    set index 0
    foreach group [split_evenly $sinks $parts] {
        set name "${prefix}_$index"
        set output [odb::dbNet_create $::block "${name}_net"]
        new_cell [expr {$levels == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] $name [centroid $group] $net $output
        lappend ::tree_nets $output
        grow_tree $output $group [expr {$levels - 1}] $name
        incr index
    }
}
proc tree_depth {count} {
    set levels 0
    while {pow($::fanout_limit, $levels + 1) < $count} {
        incr levels
    }
    return $levels
}

# the loads behind a root, through buffers and inverters, with their polarity
proc reset_leaves {net polarity cells_name leaves_name} {
    upvar 1 $cells_name cells $leaves_name leaves
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind] && [driven_net $inst] ne "NULL"} {
            lappend cells $inst
            reset_leaves [driven_net $inst] [expr {$kind eq "inv" ? !$polarity : $polarity}] cells leaves
        } else {
            lassign [centre $inst] x y
            lappend leaves [list $x $y $iterm $polarity]
        }
    }
}

# the top of each tree stands beside the gate that drives its root
proc root_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "reset root [$net getName] has no driver"
}

# the gates behind a synchronizer's output, through the buffers that placement put
# on it; the scan chain's next flop is no load of the reset
proc gate_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set output [driven_net $load]
        if {![$iterm isInputSignal] || $output eq "NULL" || [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
            lappend outputs {*}[gate_outputs $output]
        } else {
            lappend outputs $output
        }
    }
    return $outputs
}

set tree_nets {}
set reset_roots {}
foreach domain {core sns rxu rxd tx} {
    set roots {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_rst_$domain\\.(por_second|rst_second|u_sample\\.q)\\$" [$inst getName]]} {
            lappend roots {*}[gate_outputs [[$inst findITerm Q] getNet]]
        }
    }
    set roots [lsort -unique $roots]
    if {![llength $roots]} {
        error "no synchronized reset found for $domain"
    }

    set trees {}
    set depth 0
    foreach root $roots {
        set cells {}
        set leaves {}
        reset_leaves $root 0 cells leaves
        foreach leaf $leaves {
            [lindex $leaf 2] disconnect
        }
        foreach inst $cells {
            set inner [driven_net $inst]
            odb::dbInst_destroy $inst
            if {![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} {
                odb::dbNet_destroy $inner
            }
        }
        set upright  [lmap leaf $leaves { if {[lindex $leaf 3]} continue; lrange $leaf 0 2 }]
        set inverted [lmap leaf $leaves { if {![lindex $leaf 3]} continue; lrange $leaf 0 2 }]
        lappend trees $root $upright $inverted
        set depth [expr {max($depth, [tree_depth [llength $upright]], [tree_depth [llength $inverted]])}]
    }

    set index 0
    foreach {root upright inverted} $trees {
        set prefix "reset_${domain}_$index"
        lappend reset_roots $root
        if {[llength $upright]} {
            set top [odb::dbNet_create $block "${prefix}_top_net"]
            new_cell sg13g2_buf_16 "${prefix}_top" [centre [root_driver $root]] $root $top
            lappend tree_nets $top
            grow_tree $top $upright $depth "${prefix}_upright"
        }
        if {[llength $inverted]} {
            set top [odb::dbNet_create $block "${prefix}_inverted_top_net"]
            new_cell sg13g2_inv_16 "${prefix}_inverted_top" [centre [root_driver $root]] $root $top
            lappend tree_nets $top
            grow_tree $top $inverted $depth "${prefix}_inverted"
        }
        puts [format "reset tree %-6s %-28s %5d loads, %4d inverted, %d levels" $domain [$root getName] \
            [expr {[llength $upright] + [llength $inverted]}] [llength $inverted] [expr {$depth + 1}]]
        incr index
    }
}

set reset_cells $new_cells

# clk_core trunk
# buffers from the north clock pin toward the centroid of the core's registers, a
# stage every 250 um, with the register tree hung from the last of them. The
# keep-out lies to the east of the pin, so the straight line stays clear of it
set core_net   [[$block findBTerm clk_core] getNet]
set core_sinks [$core_net getITerms]
set registers  {}
set macro_pins {}
set gates      {}
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}
set gated {}
foreach gate $gates {
    foreach iterm [[driven_net $gate] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend gated $gate $iterm
        }
    }
}
set points [lmap iterm [concat $registers {*}[dict values $gated]] { centre [$iterm getInst] }]
lassign [centroid $points] centre_x centre_y
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$core yMax]

set stage_length [expr {round(250.0 * $units)}]
set stages [expr {max(2, int(ceil(double(abs($pin_x - $centre_x) + abs($pin_y - $centre_y)) / $stage_length)))}]
set keepout_x [expr {[$core xMax] - round(250.0 * $units)}]
set keepout_y [expr {[$core yMax] - round(250.0 * $units)}]
foreach iterm $core_sinks {
    $iterm disconnect
}
set trunk {}
set net $core_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {round($pin_x + ($centre_x - $pin_x) * double($stage) / $stages)}]
    set y [expr {round($pin_y + ($centre_y - $pin_y) * double($stage) / $stages)}]
    if {$x >= $keepout_x && $y >= $keepout_y} {
        error "clk_core trunk stage $stage falls in the keep-out"
    }
    set branch $net
    set net [odb::dbNet_create $block "clk_core_trunk_$stage"]
    $net setSigType CLOCK
    lappend trunk [new_cell sg13g2_buf_16 "clk_core_trunk_buffer_$stage" [list $x $y] $branch $net]
}
set tap $net
foreach iterm $registers {
    $iterm connect $tap
}
puts [format "clk_core trunk: %d stages from (%.1f, %.1f) to the centroid (%.1f, %.1f) of %d registers" $stages \
    [um $pin_x] [um $pin_y] [um $centre_x] [um $centre_y] [llength $points]]

# SRAM clocks
# the SRAMs on clk_core get a tree of their own, branched off before the last trunk
# stage. It has few sinks and so fewer levels than the register tree, which clocks
# the SRAMs early: their read data, 6.4 to 6.6 ns after the clock, gains that time
# at the capture flops, and hold into the SRAMs gains it too
set macro_net [odb::dbNet_create $block clk_core_macros]
$macro_net setSigType CLOCK
foreach iterm $macro_pins {
    $iterm connect $macro_net
}
new_cell sg13g2_buf_8 clk_core_macro_buffer [centre [lindex $trunk end]] $branch $macro_net

# clock gates
# each gate stands beside the last trunk stage, on the same branch as the SRAMs, so
# that the gate and its own tree together take about as long as the last stage and
# the register tree
foreach gate $gates {
    [$gate findITerm CLK] connect $branch
    lassign [centre [lindex $trunk end]] x y
    $gate setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
}

detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}

# clock trees
set tree_roots [list $tap $macro_net {*}[lmap gate $gates { driven_net $gate }]]
foreach clock {clk_sns clk_rxu clk_rxd clk_tx} {
    lappend tree_roots [[$block findBTerm $clock] getNet]
}
set skew_bound [expr {[info exists ::env(CTS_SKEW_ARGS)] ? $::env(CTS_SKEW_ARGS) : {}}]
clock_tree_synthesis -clk_nets [lmap net $tree_roots { $net getName }] \
    -sink_clustering_size $fanout_limit \
    {*}$skew_bound \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16

# a clock of a few registers may get no tree, which leaves its port driving them
foreach clock {clk_core clk_sns clk_rxu clk_rxd clk_tx} {
    set net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
            incr direct
        }
    }
    if {$direct > 10} {
        error "$clock drives $direct registers with no tree"
    }
    if {$direct} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${clock}_root_buffer -net_name ${clock}_root
    }
}

# latency of a clock pin at a corner, midway between early and late
proc latency {iterm corner} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc mean_latency {iterms corner} {
    set stride [expr {max(1, [llength $iterms] / 200)}]
    set values {}
    for {set index 0} {$index < [llength $iterms]} {incr index $stride} {
        lappend values [latency [lindex $iterms $index] $corner]
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# a gated tree that comes out early gets delay ahead of its gate
estimate_parasitics -placement
set register_mean [mean_latency $registers slow]
foreach gate $gates {
    set step 0
    while {[mean_latency [dict get $gated $gate] slow] < $register_mean - 0.1 && $step < 8} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[$gate getName]/CLK"] \
            -buffer_name clk_core_gate_delay -net_name clk_core_gate_delayed
        estimate_parasitics -placement
        incr step
    }
    puts [format "clock gate %s: registers %.3f ns, gated registers %.3f ns, %d delay stages" [$gate getName] \
        $register_mean [mean_latency [dict get $gated $gate] slow] $step]
}
foreach iterm $macro_pins {
    puts [format "SRAM clock %s/%s: %.3f ns, registers %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [latency $iterm slow] $register_mean]
}

# the reset trees keep their cells and sizes: repair would shrink buffers on paths
# with slack in hand and so spread the release
set_dont_touch [lmap net [concat $tree_nets $reset_roots] { $net getName }]
set_dont_touch [lmap inst $reset_cells { $inst getName }]
detailed_placement

source flow/flow_timing.tcl
repair_margins

estimate_parasitics -placement
repair_timing -setup_margin 0.05 -hold_margin 0.03
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# reports at both corners, functional mode
constraints_as_written
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner > $reports/latency_$corner.rpt
    report_clock_skew -corner $corner > $reports/skew_$corner.rpt
}
report_cts -out_file $reports/cts.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_slack_summary $reports/slack.tsv
report_design_area

write_db $results/cts/$design.odb
write_def $results/cts/$design.def
