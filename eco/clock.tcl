set design  $::env(DESIGN_NAME)
set results $::env(ECO_DIR)
set reports $results/clock

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/place/$design.odb
source eco/common.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]
set fanout_limit 8

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc input_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            return [$mterm getName]
        }
    }
}
proc output_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
}
proc fresh_name {stem} {
    set name $stem
    set index 0
    while {[[ord::get_db_block] findInst $name] ne "NULL" || [[ord::get_db_block] findNet ${name}_net] ne "NULL"} {
        set name ${stem}_[incr index]
    }
    return $name
}

# each new or changed register joins the leaf of its clock or reset tree that
# drives the nearest existing register on that tree, while the leaf has room
# and lies within 100 um of the nearest leaf of all. A clock leaf that took
# registers from as far as 800 um apart gave 153 ps of clock slew at the
# typical corner, over the 150 ps that sign-off allows.
set join_margin [expr {100 * $units}]
set listing [open $reports/hookups.txt w]
set leaves_added {}
set patch [open $results/cones/patch.txt]
while {[gets $patch line] >= 0} {
    lassign $line kind name pin_name candidates
    if {$kind ne "hookup"} {
        continue
    }
    set inst [instance $name]
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    set tree_key $candidates
    if {[info exists extra_leaves($tree_key)]} {
        lappend candidates {*}$extra_leaves($tree_key)
    }
    foreach net_name $candidates {
        if {![info exists sinks($net_name)]} {
            set sinks($net_name) [lmap iterm [[net $net_name] getITerms] {
                if {![$iterm isInputSignal]} continue
                concat [centre [$iterm getInst]] [list [$iterm getInst]]
            }]
        }
        set room [expr {[llength $sinks($net_name)] < $fanout_limit}]
        foreach sink $sinks($net_name) {
            lassign $sink sink_x sink_y sink_inst
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [net $net_name]
                set nearest_distance $distance
            }
            if {$room && ($best eq "" || $distance < $best_distance)} {
                set best [net $net_name]
                set best_distance $distance
                set neighbour $sink_inst
            }
        }
    }

    # every leaf full, or the ones with room far: a new leaf beside the nearest
    # one, from the first net above it with room, so that the new branch is about
    # as deep as its neighbours. A long leaf wire would widen the skew or the
    # reset release spread.
    set buffer [expr {$nearest eq "" ? "" : [driver $nearest]}]
    if {$buffer ne "" && [string match sg13g2_buf_* [[$buffer getMaster] getName]] &&
        ($best eq "" || $best_distance > $nearest_distance + $join_margin)} {
        set parent [[pin $buffer [input_pin $buffer]] getNet]
        while {[sink_count $parent] >= $fanout_limit} {
            set above [driver $parent]
            if {$above eq "" || ![string match sg13g2_buf_* [[$above getMaster] getName]]} {
                error "no net with room on the tree of [$nearest getName] for $name/$pin_name"
            }
            set parent [[pin $above [input_pin $above]] getNet]
        }
        set leaf_name [fresh_name "eco_[regsub {^eco_} [$buffer getName] {}]"]
        set best [odb::dbNet_create $block ${leaf_name}_net]
        $best setSigType [$nearest getSigType]
        set copy [odb::dbInst_create $block [$buffer getMaster] $leaf_name]
        attach [pin $copy [input_pin $copy]] $parent
        [pin $copy [output_pin $copy]] connect $best
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        $best setDoNotTouch [$nearest isDoNotTouch]
        $copy setDoNotTouch [$buffer isDoNotTouch]
        lappend extra_leaves($tree_key) [$best getName]
        lappend leaves_added $copy
        set best_distance $nearest_distance
        set neighbour $copy
    }
    if {$best eq ""} {
        error "no leaf with room on the tree of [$nearest getName] for $name/$pin_name"
    }
    attach [pin $inst $pin_name] $best
    lappend sinks([$best getName]) [concat [list $x $y] [list $inst]]
    puts $listing [format "%s/%s %s %.1f um from %s" $name $pin_name [$best getName] [expr {double($best_distance) / $units}] [$neighbour getName]]
}
close $patch
close $listing

# new leaves on legal sites, the release's cells locked
if {[llength $leaves_added]} {
    set held [lock_release]
    detailed_placement
    unlock_release $held
}
puts "clock hookups: [llength $leaves_added] leaf buffers added"

write_touched $reports/touched.txt
write_db $results/clock/$design.odb
write_def $results/clock/$design.def
write_verilog $results/clock/$design.v
