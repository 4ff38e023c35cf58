proc fail {text} {
    puts "power split: FAIL: $text"
    exit 1
}

foreach name {SPLIT_DEF SPLIT_SPEF SPLIT_ACTIVITY SPLIT_OUT TECH_LEF SC_LEF ADDITIONAL_LEFS TYP_LIB_FILES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
# SPLIT_SPEF "placement" takes wires estimated from the placement, for a layout
# before routing
set estimated [expr {$::env(SPLIT_SPEF) eq "placement"}]
foreach file [list $::env(SPLIT_DEF) {*}[expr {$estimated ? {} : [list $::env(SPLIT_SPEF)]}] $::env(SPLIT_ACTIVITY) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) {*}$::env(TYP_LIB_FILES)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# typical corner, routed parasitics, the sign-off workload's activity
foreach library $::env(TYP_LIB_FILES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SPLIT_DEF)
if {$estimated} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPLIT_SPEF)
}
namespace eval ::so {}
source $::env(SPLIT_ACTIVITY)

set flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $flops] == 0} {
    fail "no scan flops in [file tail $::env(SPLIT_DEF)]"
}
set scene [sta::cmd_scene]

# every cell, as sign-off's per-instance table, where SPLIT_INSTANCES names a file
if {[info exists ::env(SPLIT_INSTANCES)]} {
    set table [open $::env(SPLIT_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
    }
    close $table
}

set full {}
foreach flop $flops {
    dict set full [get_full_name $flop] [sta::instance_power $flop $scene]
}

# the clock-pin part: the same flop with every other pin held still at its
# present duty, since the clock pin's internal power depends on the data state
foreach flop $flops {
    foreach pin [get_pins -quiet -of_objects $flop] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            set key [string map {\\ {} / .} [get_full_name $pin]]
            set duty [expr {[info exists ::so::activity($key)] ? [lindex $::so::activity($key) 1] : 0.5}]
            sta::set_power_pin_activity $pin 0 $duty
        }
    }
}

set out [open $::env(SPLIT_OUT) w]
puts $out "instance\tcell\ttotal_w\tclock_pin_w\tleakage_w"
foreach flop $flops {
    set name [get_full_name $flop]
    lassign [dict get $full $name] internal switching leakage total
    lassign [sta::instance_power $flop $scene] clock_internal clock_switching clock_leakage
    puts $out [join [list [string map {\\ {}} $name] [get_property $flop ref_name] $total $clock_internal $leakage] \t]
}
close $out
puts "power split: [llength $flops] flops"
