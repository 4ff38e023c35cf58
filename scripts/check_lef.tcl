read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHECK_LEF)

set faults {}
proc fault {text} {
    lappend ::faults $text
}

set db     [ord::get_db]
set units  [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
    puts "FAIL: $::env(CHECK_LEF) has no macro $::env(DESIGN_NAME)"
    exit 1
}
proc um {value} {
    format %.2f [expr {double($value) / $::units}]
}

# keep-out: the north-east 250 by 250 um of the core, whose margins to the die
# are 21 sites and 3 rows, and on to the die edge
set keepout 250.0
set site    [[$db findMaster sg13g2_inv_1] getSite]
set width   [$master getWidth]
set height  [$master getHeight]
set keep_x1 [expr {$width - 21 * [$site getWidth] - round($keepout * $units)}]
set keep_y1 [expr {$height - 3 * [$site getHeight] - round($keepout * $units)}]

set edges {
    sns_*  bottom Metal2 67
    rxu_*  left   Metal3 36
    txu_*  left   Metal3 36
    rxd_*  right  Metal3 36
    txd_*  right  Metal3 36
    cfg_*  top    Metal2 83
    pm_*   top    Metal2 2
    clk_*  top    Metal2 5
    por_n  top    Metal2 1
    rst_*  top    Metal2 5
    scan_* top    Metal2 18
}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc edge_of {box} {
    set touched {}
    if {[$box yMin] <= 0} { lappend touched bottom }
    if {[$box xMin] <= 0} { lappend touched left }
    if {[$box xMax] >= $::width} { lappend touched right }
    if {[$box yMax] >= $::height} { lappend touched top }
    return $touched
}
proc in_keepout {box} {
    expr {[$box xMax] > $::keep_x1 && [$box yMax] > $::keep_y1}
}

# signal pins by edge and layer
set found {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set rule ""
    foreach {pattern edge layer count} $edges {
        if {[string match $pattern $name]} {
            set rule [list $pattern $edge $layer]
            break
        }
    }
    if {$rule eq ""} {
        fault "pin $name belongs to no edge of the floorplan"
        continue
    }
    lassign $rule pattern edge layer
    dict incr found $pattern
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} {
        fault "pin $name has no shape"
    }
    foreach box $boxes {
        set on [edge_of $box]
        if {$on ne $edge} {
            fault "pin $name at ([um [$box xMin]], [um [$box yMin]]) is on the [expr {$on eq {} ? {inside} : $on}] edge, the floorplan has $edge"
        }
        if {[[$box getTechLayer] getName] ne $layer} {
            fault "pin $name is on [[$box getTechLayer] getName], the floorplan has $layer"
        }
        if {[in_keepout $box]} {
            fault "pin $name is in the keep-out"
        }
    }
}
foreach {pattern edge layer count} $edges {
    set seen [expr {[dict exists $found $pattern] ? [dict get $found $pattern] : 0}]
    if {$seen != $count} {
        fault "$seen pins match $pattern, the floorplan has $count"
    }
}

# supply pins: the TopMetal1 stripes, north to south
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        fault "no $type pin $name"
        continue
    }
    set stripes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
                continue
            }
            if {[$box getDY] > [$box getDX]} {
                incr stripes
            }
            if {[in_keepout $box]} {
                fault "supply pin $name is in the keep-out"
            }
        }
    }
    if {!$stripes} {
        fault "supply pin $name has no TopMetal1 stripe running north to south"
    }
    dict set stripe_count $name $stripes
}
if {[llength $supplies] != 2} {
    fault "supply pins [join $supplies {, }], against VDD and VSS"
}

# obstructions: the keep-out covered on every layer up to TopMetal1, none on TopMetal2
proc subtract {pieces x1 y1 x2 y2} {
    set left {}
    foreach piece $pieces {
        lassign $piece a1 b1 a2 b2
        if {$x1 >= $a2 || $x2 <= $a1 || $y1 >= $b2 || $y2 <= $b1} {
            lappend left $piece
            continue
        }
        if {$a1 < $x1} { lappend left [list $a1 $b1 $x1 $b2] }
        if {$x2 < $a2} { lappend left [list $x2 $b1 $a2 $b2] }
        set c1 [expr {max($a1, $x1)}]
        set c2 [expr {min($a2, $x2)}]
        if {$b1 < $y1} { lappend left [list $c1 $b1 $c2 $y1] }
        if {$y2 < $b2} { lappend left [list $c1 $y2 $c2 $b2] }
    }
    return $left
}
set uncovered {}
foreach layer $keepout_layers {
    dict set uncovered $layer [list [list $keep_x1 $keep_y1 $width $height]]
}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "TopMetal2"} {
        fault "an obstruction on TopMetal2, which belongs to the chip"
    }
    if {[dict exists $uncovered $layer]} {
        dict set uncovered $layer [subtract [dict get $uncovered $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {layer pieces} $uncovered {
    if {[llength $pieces]} {
        lassign [lindex $pieces 0] x1 y1 x2 y2
        fault "the keep-out is open on $layer, for one at ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
    }
}

puts [format "%-16s %s x %s um" outline [um $width] [um $height]]
puts [format "%-16s (%s, %s) to (%s, %s) um" keep-out [um $keep_x1] [um $keep_y1] [um $width] [um $height]]
puts [format "%-16s %d" "signal pins" [tcl::mathop::+ {*}[dict values $found]]]
if {[info exists stripe_count]} {
    puts [format "%-16s %s" "supply stripes" [join [lmap {name count} $stripe_count { list $name $count }] {, }]]
}

foreach text $faults {
    puts "FAIL: $text"
}
if {[llength $faults]} {
    puts "LEF check: [llength $faults] faults"
    exit 1
}
puts "LEF check: pass"
