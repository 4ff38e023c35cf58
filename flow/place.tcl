set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $results/place

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/pdn/$design.odb

# a constraint that matches nothing fails the stage
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {[regexp -line {^.*(not found|does nothing|WARNING|ERROR).*$} $sdc_messages line]} {
    error "constraints: $line"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# endpoints, crossings and gate enables, ahead of placement
source flow/check_clocks.tcl
check_endpoints open
check_crossings
check_gate_enables

# ports
buffer_ports -inputs -outputs

# spare cells, fixed ahead of global placement
source flow/spare_cells.tcl

# global placement
global_placement -timing_driven -density 0.55

# scan chains by location
source flow/scan_stitch.tcl

# tie cells, shared within the fanout limit
estimate_parasitics -placement
share_tie_cells sg13g2_tielo/L_LO -max_fanout 8
share_tie_cells sg13g2_tiehi/L_HI -max_fanout 8

# electrical repair; the scan enable is held by case analysis in this mode, yet
# needs its own buffer tree
repair_design -case_ports -slew_margin 10

# legal placement
detailed_placement
improve_placement

# clock gates at their flops
# placement leaves a gate where its enable logic pulls it, often 50 um or more from
# its flops, and improve_placement moved gates up to 300 um back toward their
# enables, so each gate is moved to their centroid after that and legalized below.
# Its own tree then stays short, and repair buffers the enable if it must
set block [ord::get_db_block]
set gates_moved 0
foreach inst [clock_gates] {
    set centroid [gate_centroid $inst]
    if {![llength $centroid]} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $centroid 0] - [$master getWidth] / 2}] [expr {[lindex $centroid 1] - [$master getHeight] / 2}]
    incr gates_moved
}
puts "clock gates: $gates_moved moved to the centroid of their flops"

# repair and legal placement with the gates moved
repair_design -case_ports -slew_margin 10
detailed_placement
source flow/spare_clocks.tcl
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# gates at their flops, and every endpoint again with the spare flops clocked
check_gate_placement
check_endpoints stitched

# macros: placed, fixed, inside the core, apart and never rotated
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro [$inst getName] is turned to [$inst getOrient]; only R0 and MX keep the bit cells' poly direction"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach neighbour $macros {
        set other [$neighbour getBBox]
        if {$neighbour ne $inst && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$neighbour getName] overlap"
        }
    }
}

# every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# timing at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set summary [open $reports/slack.tsv w]
puts $summary "group\tworst_slack_ns\twns_ns\ttns_ns\tfailing_endpoints"
foreach group [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] {asynchronous {path delay}}] {
    set worst [get_property [lindex [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1] 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total [tcl::mathop::+ 0.0 {*}[lmap end $failing { get_property $end slack }]]
    puts $summary [format "%s\t%.3f\t%.3f\t%.3f\t%d" $group $worst [expr {min(0.0, $worst)}] $total [llength $failing]]
}
close $summary
report_design_area

write_db $results/place/$design.odb
write_def $results/place/$design.def
write_verilog $results/place/$design.v
