set design  $::env(DESIGN_NAME)
set results $::env(ECO_DIR)
set reports $results/repair

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/scan/$design.odb
source eco/common.tcl
source flow/flow_timing.tcl
repair_margins
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set added [new_cells]

# only the paths that the change touched: the release's cells, and every net that
# neither lost nor gained a pin, are held for the repair and given back after it
set open_nets [touched_nets]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend open_nets [[$iterm getNet] getName]
        }
    }
}
set open_nets [lsort -unique $open_nets]
set held {}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![new_cell $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
    if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -sorted $open_nets [$net getName]] < 0} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# the touched paths: through the new cells' pins
proc touched_paths {file} {
    set pins [get_pins -quiet [lmap inst [new_cells] { string cat [$inst getName] /* }]]
    set output [open $file w]
    puts $output "corner\tcheck\tworst_slack_ns\tfailing_endpoints"
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set slacks [lmap path [find_timing_paths -through $pins -path_delay $side -corner $corner -group_path_count 1] {
                get_property $path slack
            }]
            set failing [find_timing_paths -through $pins -path_delay $side -corner $corner -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max 0.0]
            puts $output [format "%s\t%s\t%s\t%d" $corner $check \
                [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}] [llength $failing]]
        }
    }
    close $output
}

estimate_parasitics -placement
constraints_as_written
touched_paths $reports/touched_before.tsv
repair_margins

# the repair may move cells as well: the release's are locked from here on
set places [lock_release]
repair_design -slew_margin 10
repair_timing -setup_margin 0.05 -hold_margin 0.03

# legal places for the repair's cells
detailed_placement
unlock_release $places
foreach object $held {
    $object setDoNotTouch 0
}

# the repair's own cells and nets take the prefix of the change
set buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match eco_* [$inst getName]]} {
        $inst rename eco_[$inst getName]
        incr buffers
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]] && ![string match eco_* [$net getName]]} {
        $net rename eco_[$net getName]
        touch $net
    }
}
foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}
check_placement -verbose -report_file_name $reports/placement.rpt

# reports at both corners, functional mode
constraints_as_written
estimate_parasitics -placement
touched_paths $reports/touched_after.tsv
foreach corner {slow fast} {
    report_checks -through [get_pins -quiet [lmap inst [new_cells] { string cat [$inst getName] /* }]] -path_delay max \
        -corner $corner -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/paths_$corner.rpt
    report_checks -through [get_pins -quiet [lmap inst [new_cells] { string cat [$inst getName] /* }]] -path_delay min \
        -corner $corner -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
write_slack_summary $reports/slack.tsv
puts "eco repair: $buffers cells added by the repair"

write_touched $reports/touched.txt
write_db $results/repair/$design.odb
write_def $results/repair/$design.def
