set faults {}
proc fault {text} {
    lappend ::faults $text
}

set sdc     [file normalize $::env(CHECK_SDC)]
set views   [file normalize $::env(CHECK_VIEWS)]
set netlist [file normalize $::env(CHECK_NETLIST)]

# nothing to be sourced or run from the file itself
set handle [open $sdc]
set text [read $handle]
close $handle
set command ""
set line_number 0
foreach line [split $text \n] {
    incr line_number
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set words [regexp -inline -all {\S+} $command]
    set command ""
    if {![llength $words] || [string match #* [lindex $words 0]]} {
        continue
    }
    if {[lindex $words 0] in {source exec open load package cd file}} {
        fault "line $line_number runs [lindex $words 0] [lindex $words 1]"
    }
}

# the kit's cells and the netlist view
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
if {[catch {read_verilog $netlist; link_design $::env(DESIGN_NAME)} message]} {
    puts "FAIL: the netlist does not load: $message"
    exit 1
}
set block [ord::get_db_block]
set unmapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {[sta::find_liberty_cell [[$inst getMaster] getName]] eq "NULL"} {
        incr unmapped
    }
}
if {$unmapped} {
    fault "$unmapped instances have no cell in the kit's libraries"
}

# a file sourced from the constraints must lie among the views
rename source source_original
proc source {args} {
    set file [file normalize [lindex $args end]]
    if {$file ne $::sdc && [string first "$::views/" $file] != 0} {
        fault "sources $file, which is no view"
    }
    uplevel 1 [list source_original {*}$args]
}

# every query must find its objects
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query ${query}_original
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list QUERY_original {*}$args]]
        if {![llength $found]} {
            fault "QUERY [lindex $args end] finds nothing"
        }
        return $found
    }]
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fault "the constraints stop: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query {}
    rename ${query}_original $query
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set expected [lsort {clk_core clk_sns clk_rxu clk_rxd clk_tx}]
if {$clocks ne $expected} {
    fault "clocks [join $clocks {, }], against [join $expected {, }]"
}

puts [format "%-16s %d instances, %d ports" netlist [llength [$block getInsts]] [llength [$block getBTerms]]]
puts [format "%-16s %s" clocks [join $clocks {, }]]

foreach text $faults {
    puts "FAIL: $text"
}
if {[llength $faults]} {
    puts "SDC check: [llength $faults] faults"
    exit 1
}
puts "SDC check: pass"
