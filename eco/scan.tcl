set design  $::env(DESIGN_NAME)
set results $::env(ECO_DIR)
set reports $results/scan

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/clock/$design.odb
source eco/common.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]
set fanout_limit 8

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {first second} {
    lassign [centre $first] x y
    lassign [centre $second] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# the release's chains, less the registers that the change removed
set chains {}
set input [open $::env(RELEASE_DIR)/place/chains.txt]
while {[gets $input line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
        set header [lrange $line 1 end]
        lappend chains $header {}
        continue
    }
    set inst [$block findInst $line]
    if {$inst ne "NULL"} {
        lset chains end [concat [lindex $chains end] [list $inst]]
    }
}
close $input
set chain_of [dict create]
for {set index 1} {$index < [llength $chains]} {incr index 2} {
    foreach inst [lindex $chains $index] {
        dict set chain_of $inst $index
    }
}

# the clock port behind a clock pin, through the tree's buffers and clock gates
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
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

# a synchronizer's first stage stays followed by its own second stage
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

# new flops in groups that stay together: a first stage and its follower
set new_flops [lmap inst [new_cells] { if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue; set inst }]
set groups {}
set grouped {}
foreach inst $new_flops {
    if {[first_stage $inst]} {
        set follower [second_stage $inst]
        lappend groups [list $inst $follower]
        lappend grouped $follower
    }
}
foreach inst $new_flops {
    if {$inst ni $grouped && ![first_stage $inst]} {
        lappend groups [list $inst]
    }
}

set all_flops [lmap inst [$block getInsts] { if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [[$inst findITerm SCE] getNet] eq "NULL"} continue; set inst }]

# each group goes into its clock's chain behind the nearest flop, never between a
# first stage and its follower
set scan_en_net [[$block findBTerm scan_en] getNet]
set listing [open $reports/inserted.txt w]
foreach group $groups {
    set lead [lindex $group 0]
    set clock [clock_port [$lead findITerm CLK]]
    set best ""
    for {set index 1} {$index < [llength $chains]} {incr index 2} {
        if {[lindex $chains $index-1 1] ne $clock} {
            continue
        }
        set flops [lindex $chains $index]
        for {set position 0} {$position < [llength $flops]} {incr position} {
            set flop [lindex $flops $position]
            if {[first_stage $flop]} {
                continue
            }
            set gap [distance $lead $flop]
            if {$best eq "" || $gap < $best_gap} {
                set best [list $index $position]
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        error "no chain on $clock for [$lead getName]"
    }
    lassign $best index position
    set flops [lindex $chains $index]
    set previous [lindex $flops $position]

    # what followed the previous flop now follows the group
    if {$position + 1 < [llength $flops]} {
        set next_pin [[lindex $flops $position+1] findITerm SCD]
    } else {
        set scan_out [lindex $chains $index-1 4]
        set next_pin ""
        foreach iterm [[[$block findBTerm $scan_out] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set next_pin [[$iterm getInst] findITerm A]
            }
        }
    }
    set scan_net [$next_pin getNet]
    foreach inst $group {
        attach [$inst findITerm SCD] $scan_net
        set scan_net [[$inst findITerm Q] getNet]
    }
    loosen $next_pin
    attach $next_pin $scan_net
    lset chains $index [linsert $flops $position+1 {*}$group]
    puts $listing "chain [lindex $chains $index-1 0] after [$previous getName]: [lmap inst $group { $inst getName }]"

    # the scan enable from the leaf of its tree nearest the group
    foreach inst $group {
        set nearest ""
        foreach neighbour $all_flops {
            set net [[$neighbour findITerm SCE] getNet]
            if {[sink_count $net] < $fanout_limit && ($nearest eq "" || [distance $inst $neighbour] < $nearest_gap)} {
                set nearest $net
                set nearest_gap [distance $inst $neighbour]
            }
        }
        if {$nearest eq ""} {
            error "no scan enable leaf with room near [$inst getName]"
        }
        attach [$inst findITerm SCE] $nearest
    }
}
close $listing

# the chains as the shift check reads them
set output [open $reports/chains.txt w]
for {set index 1} {$index < [llength $chains]} {incr index 2} {
    lassign [lindex $chains $index-1] chain clock count scan_in scan_out
    set flops [lindex $chains $index]
    puts $output "chain $chain $clock [llength $flops] $scan_in $scan_out"
    foreach inst $flops {
        puts $output [$inst getName]
    }
    puts [format "scan chain %d on %-8s %5d flops, %+d" $chain $clock [llength $flops] [expr {[llength $flops] - $count}]]
}
close $output

write_touched $reports/touched.txt
write_db $results/scan/$design.odb
write_def $results/scan/$design.def
write_verilog $results/scan/$design.v
