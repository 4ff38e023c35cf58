# chains by clock domain, each flop after its neighbour along a Hilbert curve over
# the core, so the scan wires stay short. Four chains share clk_core and each other
# clock has one, in the order of the constraints' scan ports
set block      [ord::get_db_block]
set units      [$block getDefUnits]
set core       [$block getCoreArea]
set scan_clocks {clk_core clk_core clk_core clk_core clk_sns clk_rxu clk_rxd clk_tx}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input ""
        foreach pin {A CLK} {
            if {[set found [$driver findITerm $pin]] ne "NULL"} {
                set input $found
                break
            }
        }
        if {$input eq "" || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$driver getMaster] getName]]} {
            break
        }
        set net [$input getNet]
    }
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

# position on a Hilbert curve of 1024 x 1024 cells over the core, turned so that
# it starts and ends on the north edge, where the scan ports are
set order 10
set side  [expr {1 << $order}]
proc hilbert_index {x y} {
    set index 0
    for {set step [expr {$::side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$::side - 1 - $x}]
                set y [expr {$::side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($side - 1, max(0, int(double($x - [$core xMin]) / [$core dx] * $side)))}]
    set row    [expr {min($side - 1, max(0, int(double([$core yMax] - $y) / [$core dy] * $side)))}]
    dict lappend domain_flops [clock_port [$inst findITerm CLK]] [list [hilbert_index $column $row] $inst]
}

# a synchronizer's first stage is followed by its own second stage, so that its
# output feeds that flop alone and no chain ends on it
proc first_stage {inst} {
    regexp {(first_stage|por_first|rst_first)} [$inst getName]
}
proc second_stage {inst} {
    set followers {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
            lappend followers [$iterm getInst]
        }
    }
    if {[llength $followers] != 1} {
        error "synchronizer stage [$inst getName] drives [llength $followers] flops"
    }
    return [lindex $followers 0]
}

set chains {}
foreach clock {clk_core clk_sns clk_rxu clk_rxd clk_tx} {
    if {![dict exists $domain_flops $clock]} {
        error "no scan flop on $clock"
    }
    set sorted [lmap entry [lsort -integer -index 0 [dict get $domain_flops $clock]] { lindex $entry 1 }]
    set followers [dict create]
    foreach inst $sorted {
        if {[first_stage $inst]} {
            dict set followers $inst [second_stage $inst]
        }
    }
    set moved [dict values $followers]
    set sequence {}
    foreach inst $sorted {
        if {$inst in $moved} {
            continue
        }
        lappend sequence $inst
        while {[dict exists $followers $inst]} {
            set inst [dict get $followers $inst]
            lappend sequence $inst
        }
    }

    # equal lengths, with no cut between a first stage and its follower
    set count [llength [lsearch -all $scan_clocks $clock]]
    set start 0
    for {set part 1} {$part <= $count} {incr part} {
        set end [expr {$part * [llength $sequence] / $count}]
        while {$end < [llength $sequence] && [first_stage [lindex $sequence $end-1]]} {
            incr end
        }
        lappend chains $clock [lrange $sequence $start $end-1]
        set start $end
    }
}

# stitch: port, input buffer, flops, output buffer, port
proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc add_buffer {name location input output} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lassign $location x y
    set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set listing [open $::env(RESULTS_DIR)/place/chains.txt w]
set chain 0
foreach {clock flops} $chains {
    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"

    set net [odb::dbNet_create $block "scan_in_$chain\_buffered"]
    add_buffer "scan_in_$chain\_buffer" [port_location $scan_in] [[$block findBTerm $scan_in] getNet] $net
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # the port is tied low until it is stitched
    set port_net [[$block findBTerm $scan_out] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $tie
        }
    }
    add_buffer "scan_out_$chain\_buffer" [port_location $scan_out] $net $port_net

    puts $listing "chain $chain $clock [llength $flops] $scan_in $scan_out"
    foreach inst $flops {
        puts $listing [$inst getName]
    }
    puts [format "scan chain %d on %-8s %5d flops" $chain $clock [llength $flops]]
    incr chain
}
close $listing
