proc fail {text} {
    puts "clock report: FAIL: $text"
    exit 1
}

set insertion_limit 2.7
set skew_limits     {clk_core 0.6 clk_sns 0.5 clk_rxu 0.5 clk_rxd 0.5 clk_tx 0.5}
set spread_limit    1.5
set domains         {core clk_core sns clk_sns rxu clk_rxu rxd clk_rxd tx clk_tx}
set corners {
    slow_1p08V_125C SLOW_LIB_FILES
    typ_1p20V_25C   TYP_LIB_FILES
    fast_1p32V_m40C FAST_LIB_FILES
}

# CLOCK_SPEF names each corner's parasitics with %s for the corner. Before routing
# it is "placement", and the wires are estimated from the placement
foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_REPORT SDC_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set estimated [expr {$::env(CLOCK_SPEF) eq "placement"}]
if {$estimated && ![info exists ::env(PLATFORM_DIR)]} {
    fail "PLATFORM_DIR is not set"
}
set files [list $::env(CLOCK_DEF) $::env(SDC_FILE) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
if {$estimated} {
    lappend files $::env(PLATFORM_DIR)/setRC.tcl
}
foreach {corner libraries} $corners {
    if {!$estimated} {
        lappend files [format $::env(CLOCK_SPEF) $corner]
    }
    lappend files {*}$::env($libraries)
}
foreach file $files {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# design at every corner with its own parasitics
define_corners {*}[dict keys $corners]
foreach {corner libraries} $corners {
    foreach library $::env($libraries) {
        read_liberty -corner $corner $library
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$estimated} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner [format $::env(CLOCK_SPEF) $corner]
    }
}
set block [ord::get_db_block]

# late arrival of each edge at a pin, {clock edge} -> time
proc arrivals {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock mark rise_early rise_late fall_early fall_late]} {
            foreach {edge value} [list rise $rise_late fall $fall_late] {
                if {$value ne "---"} {
                    dict set found [list $clock $mark $edge] $value
                }
            }
        }
    }
    return $found
}

# the tree: every register of a clock sits behind at least one cell of it
set faults {}
set registers {}
set macros {}
foreach clock {clk_core clk_sns clk_rxu clk_rxd clk_tx} {
    set direct 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct} {
        lappend faults "$clock: $direct clock pins hang on the port with no tree"
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict lappend macros $clock $pin
        } else {
            dict lappend registers $clock $pin
        }
    }
    if {![dict exists $registers $clock]} {
        fail "$clock reaches no register"
    }
}

# reset trees: the loads behind the gates at each synchronizer's output, through
# buffers and inverters. The scan chain's next flop is no load of the reset
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set inst [$iterm getInst]
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} {
                set output [$candidate getNet]
            }
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && $output ne "" && $output ne "NULL"} {
            lappend leaves {*}[tree_leaves $output]
        } else {
            lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $leaves
}
proc gate_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            continue
        }
        foreach output [$load getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                lappend outputs {*}[gate_outputs [$output getNet]]
            } else {
                lappend outputs [$output getNet]
            }
        }
    }
    return $outputs
}
set reset_leaves {}
foreach {domain clock} $domains {
    foreach inst [$block getInsts] {
        if {[regexp "^u_rst_$domain\\.(por_second|rst_second|u_sample\\.q)\\$" [$inst getName]]} {
            foreach root [lsort -unique [gate_outputs [[$inst findITerm Q] getNet]]] {
                dict lappend reset_leaves $domain {*}[tree_leaves $root]
            }
        }
    }
    if {![dict exists $reset_leaves $domain]} {
        fail "no reset tree found in domain $domain"
    }
}

# clock gates: the flop clock pins behind each gate, through its own tree and any
# gates inside it
proc is_gate {inst} {
    regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}
proc gated_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [is_gate $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[gated_pins [$output getNet]]
                }
            }
        } else {
            foreach pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"] {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}
set register_clock {}
dict for {clock pins} $registers {
    foreach pin $pins {
        dict set register_clock [get_full_name $pin] $clock
    }
}
set gates {}
set gate_clock {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set pins {}
    if {$output ne "NULL"} {
        set pins [lmap pin [gated_pins $output] { if {![dict exists $register_clock $pin]} continue; set pin }]
    }
    if {![llength $pins]} {
        lappend faults "clock gate [$inst getName] clocks no register"
        continue
    }
    dict set gates [$inst getName] $pins
    dict set gate_clock [$inst getName] [dict get $register_clock [lindex $pins 0]]
}

# spare flops: each on a leaf of its clock's ungated tree, a net that a buffer of
# the tree drives and that feeds no further buffer or gate
proc tree_cell {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}
proc tree_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![tree_cell [lindex $drivers 0]]} {
        return ""
    }
    return [lindex $drivers 0]
}

# the clock port behind a leaf net through buffers and inverters, or nothing
proc leaf_source {net} {
    if {[tree_driver $net] eq ""} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([tree_cell [$iterm getInst]] || [is_gate [$iterm getInst]])} {
            return ""
        }
    }
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [tree_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set pin "[$inst getName]/CLK"
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $register_clock $pin]} {
        lappend faults "spare flop [$inst getName] has no clock"
    } elseif {$net eq "NULL" || [leaf_source $net] ne [dict get $register_clock $pin]} {
        lappend faults "spare flop [$inst getName] is not on a leaf of the [dict get $register_clock $pin] tree"
    } else {
        dict lappend spares [dict get $register_clock $pin] $pin
    }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner\titem\tfigure\tvalue_ns\tlimit_ns\tresult"
proc record {corner item figure value limit {quiet 0}} {
    set result [expr {$limit eq "" || $value <= $limit ? "pass" : "FAIL"}]
    puts $::report [join [list $corner $item $figure [format %.3f $value] $limit $result] \t]
    if {!$quiet} {
        puts [format "%-16s %-9s %-26s %7.3f ns %8s  %s" $corner $item $figure $value [expr {$limit eq "" ? "" : "<= $limit"}] $result]
    }
    if {$result ne "pass"} {
        lappend ::faults "$corner $item $figure [format %.3f $value] ns over $limit ns"
    }
}

foreach corner [dict keys $corners] {
    foreach clock {clk_core clk_sns clk_rxu clk_rxd clk_tx} {
        set times {}
        set arrival {}
        foreach pin [dict get $registers $clock] {
            set found [arrivals $pin $corner]
            if {![dict exists $found [list $clock ^ rise]]} {
                fail "no rising arrival of $clock at [get_full_name $pin] at $corner"
            }
            lappend times [dict get $found [list $clock ^ rise]]
            dict set arrival [get_full_name $pin] [lindex $times end]
        }
        set latest   [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        record $corner $clock insertion_delay $latest $insertion_limit
        record $corner $clock skew [expr {$latest - $earliest}] [dict get $skew_limits $clock]
        record $corner $clock mean_arrival $mean ""

        # each gate's flops, by their mean arrival against the clock's
        set offsets {}
        dict for {gate pins} $gates {
            if {[dict get $gate_clock $gate] ne $clock} {
                continue
            }
            set offset [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $arrival $pin }]] / [llength $pins] - $mean}]
            record $corner $gate gated_mean_offset $offset "" 1
            lappend offsets $offset
        }
        if {[llength $offsets]} {
            puts $::report [join [list $corner $clock gates [llength $offsets] "" pass] \t]
            puts [format "%-16s %-9s %-26s %7d" $corner $clock gates [llength $offsets]]
            record $corner $clock gated_mean_offset_min [tcl::mathfunc::min {*}$offsets] ""
            record $corner $clock gated_mean_offset_max [tcl::mathfunc::max {*}$offsets] ""
        }

        # spare flops against the clock's mean. Skew and insertion hold them as they
        # hold every register
        if {[dict exists $spares $clock]} {
            set offsets {}
            foreach pin [dict get $spares $clock] {
                set offset [expr {[dict get $arrival $pin] - $mean}]
                record $corner [lindex [split $pin /] 0] spare_arrival_offset $offset "" 1
                lappend offsets $offset
            }
            puts $::report [join [list $corner $clock spare_flops [llength $offsets] "" pass] \t]
            puts [format "%-16s %-9s %-26s %7d" $corner $clock spare_flops [llength $offsets]]
            record $corner $clock spare_arrival_offset_min [tcl::mathfunc::min {*}$offsets] ""
            record $corner $clock spare_arrival_offset_max [tcl::mathfunc::max {*}$offsets] ""
        }
        if {[dict exists $macros $clock]} {
            set offsets {}
            # a two-port SRAM's other clock pin belongs to the other clock
            foreach pin [dict get $macros $clock] {
                set found [arrivals $pin $corner]
                if {![dict exists $found [list $clock ^ rise]]} {
                    continue
                }
                lappend offsets [expr {[dict get $found [list $clock ^ rise]] - ($latest + $earliest) / 2}]
            }
            record $corner $clock sram_clock_offset_min [tcl::mathfunc::min {*}$offsets] ""
            record $corner $clock sram_clock_offset_max [tcl::mathfunc::max {*}$offsets] ""
        }
    }

    # release: the later edge at each load, from the synchronizer's clock
    foreach {domain clock} $domains {
        set times {}
        foreach name [dict get $reset_leaves $domain] {
            set found [arrivals [get_pins $name] $corner]
            set latest {}
            dict for {key value} $found {
                if {[lindex $key 0] eq $clock} {
                    lappend latest $value
                }
            }
            if {![llength $latest]} {
                fail "no arrival from $clock at reset load $name at $corner"
            }
            lappend times [tcl::mathfunc::max {*}$latest]
        }
        record $corner $domain reset_release_spread \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $spread_limit
    }
}
close $report

foreach text $faults {
    puts "clock report: FAIL: $text"
}
if {[llength $faults]} {
    exit 1
}
puts "clock report: pass"
