set design  $::env(DESIGN_NAME)
set results $::env(ECO_DIR)
set reports $results/place

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/cones/$design.odb
source eco/common.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set units [$block getDefUnits]
set added [new_cells]

# fill cells leave; the final stage fills the rows again
set fill_masters $::env(FILL_CELLS)
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}

# start points: each new cell at the mean of the pins it shares a net with, the
# placed ones fixed and the new ones taken where the last round put them
set location [dict create]
foreach inst $added {
    dict set location $inst {}
}
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 24} {
            continue
        }
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            if {[dict exists $::location $cell]} {
                if {[llength [dict get $::location $cell]]} {
                    lappend points [dict get $::location $cell]
                }
            } else {
                set box [$cell getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}
# a new register is also drawn to the nearest register on its clock and reset
# trees, four times as hard as to a net, so that its leaves stay short
set hookups [dict create]
set patch [open $results/cones/patch.txt]
while {[gets $patch line] >= 0} {
    if {[lindex $line 0] eq "hookup"} {
        dict lappend hookups [instance [lindex $line 1]] [lindex $line 3]
    }
}
close $patch
set anchors [dict create]
proc nearest_sink {nets point} {
    lassign $point x y
    set best ""
    foreach name $nets {
        foreach iterm [[net $name] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set sink [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $sink
                set best_distance $distance
            }
        }
    }
    return $best
}

for {set round 0} {$round < 30} {incr round} {
    if {$round == 10} {
        dict for {inst nets_list} $hookups {
            if {[dict exists $location $inst] && [llength [dict get $location $inst]]} {
                foreach nets $nets_list {
                    set sink [nearest_sink $nets [dict get $location $inst]]
                    if {$sink ne ""} {
                        dict lappend anchors $inst {*}[lrepeat 4 $sink]
                    }
                }
            }
        }
    }
    foreach inst $added {
        set points [neighbours $inst]
        if {[dict exists $anchors $inst]} {
            lappend points {*}[dict get $anchors $inst]
        }
        if {[llength $points]} {
            dict set location $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                                          [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $location $inst] x y
    if {$x eq ""} {
        error "new cell [$inst getName] shares no net with a placed cell"
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
                      [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
set held [lock_release]
detailed_placement
unlock_release $held
check_placement -verbose -report_file_name $reports/placement.rpt

# inputs that read a tree (a reset or its complement) take the nearest leaf with room
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}
set listing [open $results/cones/deleted_nets.txt]
set deleted [lsort [split [string trim [read $listing]] \n]]
close $listing
set rewired 0
set patch [open $results/cones/patch.txt]
while {[gets $patch line] >= 0} {
    lassign $line kind name pin_name leaves
    if {$kind ne "choose"} {
        continue
    }
    set iterm [pin [instance $name] $pin_name]
    set box [[$iterm getInst] getBBox]
    set best ""
    foreach leaf $leaves {
        # a proved equal whose loads all went dead left with them
        if {[lsearch -sorted $deleted [odb_name $leaf]] >= 0} {
            continue
        }
        set net [net $leaf]
        if {$net ne [$iterm getNet] && [sink_count $net] >= 8} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set other [[$driver getInst] getBBox]
                set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
        loosen $iterm
        attach $iterm $best
        incr rewired
    }
}
close $patch
puts "eco placement: $rewired inputs moved to a nearer leaf of their tree"

# how far the new cells went from their start points
set travel 0.0
set farthest 0.0
foreach inst $added {
    lassign [dict get $location $inst] x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($units)}]
    set travel [expr {$travel + $distance}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco placement: %d new cells, %d fill cells taken out, release cells moved 0, new cells %.1f um from their start points on average, %.1f um at most" \
    [llength $added] $fillers [expr {$travel / max(1, [llength $added])}] $farthest]

write_touched $reports/touched.txt
write_db $results/place/$design.odb
write_def $results/place/$design.def
