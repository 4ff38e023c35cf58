# constraints behind the clock tree: port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# estimates that foretell extraction, where the tool set has them: without them the
# estimates hid hold misses into the SRAMs until extraction
if {[info exists ::env(ESTIMATE_TCL)]} {
    source $::env(ESTIMATE_TCL)
}

# margins for repair: the scan enable is left free, so that the shift paths get
# their hold repair too, and hold into the SRAMs keeps 0.1 ns more in hand, which
# the macros' models need. Sign-off holds the enable in each mode, and the reports
# go back to the constraints as written
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin {A_CLK B_CLK} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    lappend pins [get_pins "[$inst getName]/$pin"]
                }
            }
        }
    }
    return $pins
}

# the port budgets start at the tree's mean arrival, so a capture flop that the tree
# clocks later than the mean loses that skew from its hold. Flops behind the data
# inputs keep 0.05 ns more in hand, which sign-off's extraction can take back
proc port_capture_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|por_n|rst_)} [get_name $port]]} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
        set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $end]]/CLK"]
        if {[llength $clock_pin]} {
            lappend pins $clock_pin
        }
    }
    return [lsort -unique $pins]
}
proc repair_margins {} {
    unset_case_analysis [get_ports scan_en]
    set_clock_uncertainty -hold 0.15 [sram_clock_pins]
    set ::port_capture_pins [port_capture_clock_pins]
    set_clock_uncertainty -hold 0.10 $::port_capture_pins
}
proc constraints_as_written {} {
    set_case_analysis 0 [get_ports scan_en]
    unset_clock_uncertainty -hold [sram_clock_pins]
    unset_clock_uncertainty -hold $::port_capture_pins
}

# worst slack and total negative slack of each path group, setup and hold, at both corners
proc write_slack_summary {file} {
    set summary [open $file w]
    puts $summary "corner\tgroup\tsetup_worst_ns\tsetup_tns_ns\thold_worst_ns\thold_tns_ns"
    foreach corner {slow fast} {
        foreach group [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] {asynchronous {path delay}}] {
            set row [list $corner $group]
            foreach side {max min} {
                set worst [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner -group_path_count 1]
                set failing [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
                if {[llength $worst]} {
                    lappend row [format %.3f [get_property [lindex $worst 0] slack]]
                } else {
                    lappend row -
                }
                lappend row [format %.3f [tcl::mathop::+ 0.0 {*}[lmap end $failing { get_property $end slack }]]]
            }
            puts $summary [join $row \t]
        }
    }
    close $summary
}
