# an unconstrained endpoint or an unclocked register fails. check_setup also lists
# the first flops behind asynchronous inputs, which set_max_delay bounds, so a listed
# pin passes if a bounded path ends there. The scan data pins stay open until the
# chains are stitched. The spare flops' tied pins are constants, which check_setup
# does not list, so no pin of theirs is excused
proc check_endpoints {chains} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set unconstrained {}
    set spare_flops {}
    foreach line [split $messages \n] {
        set pin [string trim $line]
        if {[string match Warning* $pin] || $pin eq ""} {
            continue
        }
        if {$chains eq "open" && [string match */SCD $pin]} {
            continue
        }
        if {[regexp {^(spare_\d+_dff_\d+)/CLK$} $pin -> flop]} {
            lappend spare_flops $flop
            continue
        }
        if {[llength [get_pins -quiet $pin]] && [llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
            continue
        }
        lappend unconstrained $pin
    }
    if {[llength $spare_flops]} {
        error "[llength $spare_flops] spare flops with a clock pin that reaches no clock, such as [lrange $spare_flops 0 4]"
    }
    if {[llength $unconstrained]} {
        error "[llength $unconstrained] unconstrained or unclocked pins, such as [lrange $unconstrained 0 4]"
    }
    puts "endpoints: every one constrained, every register clocked"
}

# a path between two clocks without its bound would be timed as if they were
# related, which hides a crossing that the constraints missed
proc check_crossings {} {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    foreach source $clocks {
        foreach destination $clocks {
            if {$source eq $destination} {
                continue
            }
            foreach end [find_timing_paths -from [get_clocks $source] -to [get_clocks $destination] -path_delay max \
                    -group_path_count 1000 -endpoint_path_count 1] {
                if {![$end is_path_delay]} {
                    error "crossing from $source to $destination without a bound, at [get_full_name [get_property $end endpoint]]"
                }
            }
        }
    }
    puts "clock crossings: every one bounded"
}

# a clock gate's enable takes no term from another clock's flops: a change there
# while the gate's latch closes would clip the gated clock of the whole group
proc check_gate_enables {} {
    set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*"] -filter "lib_pin_name == GATE"]
    set foreign {}
    foreach source [lmap clock [all_clocks] { get_name $clock }] {
        foreach path [find_timing_paths -from [get_clocks $source] -to $enables -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100] {
            if {[get_name [get_property $path endpoint_clock]] eq $source} {
                continue
            }
            set start [get_cells -of_objects [get_property $path startpoint]]
            lappend foreign "[get_full_name [get_property $path endpoint]] from [get_full_name $start]"
        }
    }
    set foreign [lsort -unique $foreign]
    if {[llength $foreign]} {
        error "[llength $foreign] clock gate enables take another clock's flops, such as [lrange $foreign 0 3]"
    }
    puts "clock gate enables: [llength $enables], none from another clock"
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# the centroid of the flops on a gate's output, or nothing for a gate that clocks
# none. Spare flops take a leaf of their domain above every gate, so that a later
# change never waits on an enable, and one found behind a gate is an error.
# The flops of a macro's capture and write registers can lie on both sides of it, so
# a centroid inside a macro or its 20 um of cut rows is moved to the nearest edge of
# that area, where the gate can stand
proc gate_centroid {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} {
            error "spare flop [$inst getName] is behind clock gate [$gate getName]"
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        return {}
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set halo [expr {20 * [[ord::get_db_block] getDefUnits]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        set nearest [lindex [lsort -integer -index 0 [list \
            [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]] 0]
        lassign $nearest distance x y
    }
    list $x $y
}

# every gate at its flops once legal. Legalization left gates at most 17.4 um from
# their centroid in release 2.1's layout (mean 3.7 um) and 36.0 um in release 2.0's
# (mean 4.2 um), while before the move 185 of the 231 gates stood more than 50 um away
# (median 153 um). So 50 um passes both layouts and still catches a gate that missed
# the move
proc check_gate_placement {} {
    set limit 50
    set units [[ord::get_db_block] getDefUnits]
    set gates 0
    set farthest 0.0
    set far {}
    foreach gate [clock_gates] {
        set centroid [gate_centroid $gate]
        if {![llength $centroid]} {
            continue
        }
        set box [$gate getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [lindex $centroid 0], \
            ([$box yMin] + [$box yMax]) / 2.0 - [lindex $centroid 1]) / $units}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $limit} {
            lappend far [format "%s (%.1f um)" [$gate getName] $distance]
        }
        incr gates
    }
    if {[llength $far]} {
        error "[llength $far] clock gates stand more than $limit um from the centroid of their flops, such as [join [lrange $far 0 3] ", "]"
    }
    puts [format "clock gates: %d within %.0f um of their flops' centroid, the farthest %.1f um" $gates $limit $farthest]
}
