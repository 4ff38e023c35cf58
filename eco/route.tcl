set design  $::env(DESIGN_NAME)
set results $::env(ECO_DIR)
set reports $results/route

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/repair/$design.odb
source eco/common.tcl
source flow/flow_timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the release's global routing capacities
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]

# the nets whose pins changed lose their wires and get new routes; each is
# reconnected once inside the session, so that the global router sees it changed
proc reroute {names} {
    global_route -start_incremental
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            set inst [$iterm getInst]
            set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
            $net setDoNotTouch 0
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $net setDoNotTouch [lindex $held 0]
            $inst setDoNotTouch [lindex $held 1]
        }
        incr count
    }
    global_route -end_incremental
    return $count
}
set rerouted [reroute [touched_nets]]
puts "eco routing: $rerouted nets rerouted"

# antennas on the new routes, with the release's margin; the diodes take the
# prefix of the change and legal places beside the locked release cells
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set places [lock_release]
repair_antennas sg13g2_antennanp -ratio_margin 30
unlock_release $places
set diodes {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename eco_[$inst getName]
        lappend diodes $inst
    }
}
if {[llength $diodes]} {
    set held [lock_release]
    detailed_placement
    unlock_release $held
    reroute [lsort -unique [lmap inst $diodes { [[$inst findITerm A] getNet] getName }]]
}
puts "eco routing: [llength $diodes] antenna diodes"
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# the thread count is pinned: the routes and their run time follow it
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $reports/drc.rpt -verbose 1

write_db $results/route/$design.odb
write_def $results/route/$design.def
