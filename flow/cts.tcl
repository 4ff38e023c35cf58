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

# spare flops are clock sinks like any other, so their hold on changes is lifted
# while the trees are built
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}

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

# clock gates
# every gate of every clock with the flops behind it. Buffers that placement put on
# a gate's output are taken out, so that the gate's own tree is built whole
proc clock_loads {net cells_name} {
    upvar 1 $cells_name cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && [driven_net $inst] ne "NULL"} {
            lappend cells $inst
            lappend loads {*}[clock_loads [driven_net $inst] cells]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_gate {inst} {
    regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}

# the clock port behind a net, through buffers and gates, and the gates on the way
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] 0]
    }
    set driver [root_driver $net]
    set input [expr {[is_gate $driver] ? "CLK" : "A"}]
    lassign [clock_source [[$driver findITerm $input] getNet]] port depth
    list $port [expr {$depth + [is_gate $driver]}]
}

set gates [lmap inst [$block getInsts] { if {![is_gate $inst]} continue; set inst }]
set gate_flops {}
set gate_clock {}
set gate_depth {}
foreach gate $gates {
    set net [driven_net $gate]
    set cells {}
    set loads [clock_loads $net cells]
    foreach iterm $loads {
        $iterm disconnect
    }
    set inner [lmap inst $cells { driven_net $inst }]
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach spare $inner {
        odb::dbNet_destroy $spare
    }
    foreach iterm $loads {
        $iterm connect $net
    }
    $net setSigType CLOCK
    dict set gate_flops $gate $loads
    lassign [clock_source [[$gate findITerm CLK] getNet]] port depth
    dict set gate_clock $gate $port
    dict set gate_depth $gate $depth
}

# clk_core trunk
# buffers from the north clock pin toward the centroid of the core's registers, a
# stage every 250 um, with the register tree hung from the last of them. The
# keep-out lies to the east of the pin, so the straight line stays clear of it
set core_net   [[$block findBTerm clk_core] getNet]
set core_sinks [$core_net getITerms]
set registers  {}
set macro_pins {}
set points     {}
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
        continue
    }
    lappend registers $iterm
    if {[is_gate $inst]} {
        lappend points {*}[lmap load [dict get $gate_flops $inst] { centre [$load getInst] }]
    } else {
        lappend points [centre $inst]
    }
}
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

detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}

# latency of a clock pin at a corner, midway between early and late
proc latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}
proc mean_latency {pins corner} {
    set stride [expr {max(1, [llength $pins] / 200)}]
    set values {}
    for {set index 0} {$index < [llength $pins]} {incr index $stride} {
        lappend values [latency [lindex $pins $index] $corner]
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the flops behind a gate, through its tree and any gates inside it
proc gated_clock_pins {gate} {
    set cells {}
    set pins {}
    foreach iterm [clock_loads [driven_net $gate] cells] {
        if {[is_gate [$iterm getInst]]} {
            lappend pins {*}[gated_clock_pins [$iterm getInst]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [pin_name $iterm]
        }
    }
    return $pins
}

# gate trees
# each gate's own tree is built first, the deepest gates first. The parent tree is
# then built with the latency behind each gate's clock pin counted, which clocks the
# gate that much earlier than the free flops, so that its flops arrive with them.
# A gate drives about 35 fF at most within the clock slew limit: one that the
# builder left driving its flops gets a buffer. Gate trees are built of buffers up
# to buf_8, because they drive few flops and a buf_16 behind every gate costs power
set skew_bound [expr {[info exists ::env(CTS_SKEW_ARGS)] ? $::env(CTS_SKEW_ARGS) : {}}]
set gate_levels {}
foreach gate $gates {
    dict lappend gate_levels [dict get $gate_depth $gate] $gate
}
foreach depth [lsort -integer -decreasing [dict keys $gate_levels]] {
    set level_gates [dict get $gate_levels $depth]
    clock_tree_synthesis -clk_nets [lmap gate $level_gates { [driven_net $gate] getName }] \
        -sink_clustering_size $fanout_limit {*}$skew_bound \
        -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
        -root_buf sg13g2_buf_4
    foreach gate $level_gates {
        set direct {}
        foreach iterm [[driven_net $gate] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                lappend direct [pin_name $iterm]
            }
        }
        if {[llength $direct]} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $direct] \
                -buffer_name clock_gate_leaf -net_name clock_gate_leaf
        }
    }
}

proc gate_tree_cells {step} {
    set count {}
    foreach gate $::gates {
        set cells {}
        clock_loads [driven_net $gate] cells
        foreach inst $cells {
            dict incr count [[$inst getMaster] getName]
        }
    }
    puts "clock gate trees $step: [llength $::gates] gates, buffers $count"
}
gate_tree_cells built

# the parent trees' builder would size every buffer behind a gate up to buf_16, so
# the gate trees are held while it runs
set gate_tree_buffers {}
foreach gate $gates {
    clock_loads [driven_net $gate] gate_tree_buffers
}
set_dont_touch [lmap inst $gate_tree_buffers { $inst getName }]

# clock trees
set tree_roots [list $tap $macro_net]
foreach clock {clk_sns clk_rxu clk_rxd clk_tx} {
    lappend tree_roots [[$block findBTerm $clock] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $tree_roots { $net getName }] \
    -sink_clustering_size $fanout_limit \
    {*}$skew_bound \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16

unset_dont_touch [lmap inst $gate_tree_buffers { $inst getName }]
gate_tree_cells "under the parent trees"

# a clock of a few registers may get no tree, which leaves its port driving them
foreach clock {clk_core clk_sns clk_rxu clk_rxd clk_tx} {
    set net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [is_gate [$iterm getInst]]} {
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

# flop clock pins of each clock, gated or not, without the SRAMs
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# SRAM clocks against the registers, at the slow corner
estimate_parasitics -placement
set register_mean [mean_latency [register_clock_pins clk_core] slow]
foreach iterm $macro_pins {
    puts [format "SRAM clock %s: %.3f ns, registers %.3f ns" [pin_name $iterm] [latency [pin_name $iterm] slow] $register_mean]
}

# the reset trees keep their cells and sizes: repair would shrink buffers on paths
# with slack in hand and so spread the release
set_dont_touch [lmap net [concat $tree_nets $reset_roots] { $net getName }]
set_dont_touch [lmap inst $reset_cells { $inst getName }]
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
detailed_placement

source flow/flow_timing.tcl
repair_margins

estimate_parasitics -placement
repair_timing -setup_margin 0.05 -hold_margin 0.03
detailed_placement
gate_tree_cells repaired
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

# clock gates: distance to their flops, own tree, and the mean arrival of their flops
# against their clock's, at both corners
set table [open $reports/gates.tsv w]
puts $table "gate\tclock\tflops\ttree_buffers\tcentroid_distance_um\tgate_to_flops_slow_ns\toffset_slow_ns\toffset_fast_ns"
set clock_means {}
foreach corner {slow fast} {
    foreach clock {clk_core clk_sns clk_rxu clk_rxd clk_tx} {
        dict set clock_means $corner $clock [mean_latency [register_clock_pins $clock] $corner]
    }
}
set distances {}
set offsets {}
foreach gate $gates {
    set cells {}
    set pins [gated_clock_pins $gate]
    clock_loads [driven_net $gate] cells
    set clock [dict get $gate_clock $gate]
    lassign [centroid [lmap pin $pins { centre [$block findInst [string range $pin 0 [string last / $pin]-1]] }]] x y
    lassign [centre $gate] gate_x gate_y
    set distance [um [expr {hypot($gate_x - $x, $gate_y - $y)}]]
    set row [list [$gate getName] $clock [llength $pins] [llength $cells] [format %.1f $distance]]
    set slow_mean [mean_latency $pins slow]
    lappend row [format %.3f [expr {$slow_mean - [latency "[$gate getName]/CLK" slow]}]]
    foreach corner {slow fast} {
        set offset [expr {[mean_latency $pins $corner] - [dict get $clock_means $corner $clock]}]
        lappend row [format %.3f $offset]
        dict lappend offsets $corner $offset
    }
    lappend distances $distance
    puts $table [join $row \t]
}
close $table
if {[llength $gates]} {
    puts [format "clock gates: %d, %.1f um from their flops' centroid on average and %.1f um at most" [llength $gates] \
        [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
    foreach corner {slow fast} {
        puts [format "clock gates at %s: their flops %+.3f to %+.3f ns against their clock's mean" $corner \
            [tcl::mathfunc::min {*}[dict get $offsets $corner]] [tcl::mathfunc::max {*}[dict get $offsets $corner]]]
    }
    set enables [lmap gate $gates { get_pins "[$gate getName]/GATE" }]
    report_checks -path_delay max -corner slow -to $enables -format full_clock_expanded -digits 3 > $reports/gating_slow.rpt
    set worst [lindex [find_timing_paths -path_delay max -corner slow -to $enables] 0]
    puts [format "clock gate enables: worst setup slack %.3f ns at the slow corner" [get_property $worst slack]]
}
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
