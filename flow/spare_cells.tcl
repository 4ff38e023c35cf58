# spare cells
# groups of two scan flops, ten gates and an antenna diode on a regular grid over the
# rows, clear of macros, halos and the keep-out, placed and fixed ahead of global
# placement. Each group stands in two rows with its own tie cells. The flops get their
# clocks after placement. The diode stays unconnected until a change in metal needs it
# on a long new net, where the router may add no cell
set spare_block  [ord::get_db_block]
set spare_units  [$spare_block getDefUnits]
set spare_pitch_x 320.0
set spare_pitch_y 320.0
set spare_clear   10.0

# each row of a group, west to east: name, cell, pins tied low, pins tied high. A
# tie cell serves at most eight pins, the cells' fanout limit
set spare_rows {
    {
        {tielo_0 sg13g2_tielo {} {}}
        {dff_0   sg13g2_sdfrbpq_1 {D SCD SCE} {RESET_B}}
        {nand2   sg13g2_nand2_1 {A B} {}}
        {nor2    sg13g2_nor2_1 {A B} {}}
        {inv_0   sg13g2_inv_1 {A} {}}
        {inv_1   sg13g2_inv_1 {A} {}}
        {mux2    sg13g2_mux2_1 {A0 A1 S} {}}
        {tielo_1 sg13g2_tielo {} {}}
        {tiehi   sg13g2_tiehi {} {}}
    }
    {
        {tielo_2 sg13g2_tielo {} {}}
        {dff_1   sg13g2_sdfrbpq_1 {D SCD SCE} {RESET_B}}
        {xor2_0  sg13g2_xor2_1 {A B} {}}
        {xor2_1  sg13g2_xor2_1 {A B} {}}
        {a21oi   sg13g2_a21oi_1 {A1 A2 B1} {}}
        {o21ai   sg13g2_o21ai_1 {A1 A2 B1} {}}
        {tielo_3 sg13g2_tielo {} {}}
        {diode   sg13g2_antennanp {} {}}
    }
}

proc spare_width {row} {
    set width 0
    foreach cell $row {
        incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }
    return $width
}

# rows by their lower edge, and the obstacles that a group must keep clear of
set spare_rows_at [dict create]
foreach row [$spare_block getRows] {
    dict lappend spare_rows_at [lindex [$row getOrigin] 1] $row
}
set spare_height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
set spare_obstacles {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(20.0 * $spare_units)}]
        lappend spare_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a row that spans x1 to x2 at the height y, or none
proc spare_row {y x1 x2} {
    if {![dict exists $::spare_rows_at $y]} {
        return ""
    }
    foreach row [dict get $::spare_rows_at $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x1 && $x2 <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

proc spare_clear_of_obstacles {x1 y1 x2 y2} {
    set margin [expr {round($::spare_clear * $::spare_units)}]
    foreach box $::spare_obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$x1 - $margin < $bx2 && $bx1 < $x2 + $margin && $y1 - $margin < $by2 && $by1 < $y2 + $margin} {
            return 0
        }
    }
    return 1
}

# the grid: points at the pitch from half a pitch inside the core, each moved to the
# nearest site and row below it
set spare_core  [$spare_block getCoreArea]
set spare_site  [[lindex [$spare_block getRows] 0] getSpacing]
set spare_width_max [lindex [lsort -integer -decreasing [lmap row $spare_rows { spare_width $row }]] 0]
set spare_groups 0
set spare_tie_nets {}
for {set gy [expr {[$spare_core yMin] + round($spare_pitch_y / 2 * $spare_units)}]} {$gy < [$spare_core yMax]} \
        {incr gy [expr {round($spare_pitch_y * $spare_units)}]} {
    for {set gx [expr {[$spare_core xMin] + round($spare_pitch_x / 2 * $spare_units)}]} {$gx < [$spare_core xMax]} \
            {incr gx [expr {round($spare_pitch_x * $spare_units)}]} {
        set x [expr {[$spare_core xMin] + ($gx - [$spare_core xMin]) / $spare_site * $spare_site}]
        set y [expr {[$spare_core yMin] + ($gy - [$spare_core yMin]) / $spare_height * $spare_height}]
        set x2 [expr {$x + $spare_width_max}]
        set y2 [expr {$y + [llength $spare_rows] * $spare_height}]
        set rows {}
        for {set index 0} {$index < [llength $spare_rows]} {incr index} {
            lappend rows [spare_row [expr {$y + $index * $spare_height}] $x $x2]
        }
        if {"" in $rows || ![spare_clear_of_obstacles $x $y $x2 $y2]} {
            continue
        }

        # the group's cells, abutted in its rows
        set group [format spare_%02d $spare_groups]
        foreach cells $spare_rows row $rows {
            set cursor $x
            set row_y [lindex [$row getOrigin] 1]
            foreach cell $cells {
                lassign $cell name master
                set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] ${group}_$name]
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                incr cursor [[$inst getMaster] getWidth]
            }
        }

        # tied inputs: each row's low pins on its tie cells in turn, eight a tie cell
        set low_ties [lmap cell [concat {*}$spare_rows] { expr {[string match tielo* [lindex $cell 0]] ? [lindex $cell 0] : [continue]} }]
        set low_pins {}
        set high_pins {}
        foreach cell [concat {*}$spare_rows] {
            lassign $cell name master low high
            foreach pin $low {
                lappend low_pins [list ${group}_$name $pin]
            }
            foreach pin $high {
                lappend high_pins [list ${group}_$name $pin]
            }
        }
        if {[llength $low_pins] > 8 * [llength $low_ties]} {
            error "$group: [llength $low_pins] low pins exceed its tie cells"
        }
        foreach tie $low_ties {
            set net [odb::dbNet_create $spare_block ${group}_${tie}_net]
            [[$spare_block findInst ${group}_$tie] findITerm L_LO] connect $net
            lappend spare_tie_nets $net
            foreach load [lrange $low_pins 0 7] {
                [[$spare_block findInst [lindex $load 0]] findITerm [lindex $load 1]] connect $net
            }
            set low_pins [lrange $low_pins 8 end]
        }
        set net [odb::dbNet_create $spare_block ${group}_tiehi_net]
        [[$spare_block findInst ${group}_tiehi] findITerm L_HI] connect $net
        lappend spare_tie_nets $net
        foreach load $high_pins {
            [[$spare_block findInst [lindex $load 0]] findITerm [lindex $load 1]] connect $net
        }
        incr spare_groups
    }
}
global_connect

# repair, buffer removal, tie sharing and the hold fix leave them as they are
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_tie_nets {
    $net setDoNotTouch 1
}

# the budget: release 2.0's routed cells and macros fill 53.10 % of the core less the
# keep-out, and 53.3 % less 0.05 points for a change in buffering leaves 5,580 um2
set spare_area 0.0
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $spare_units / $spare_units}]
    }
}
if {$spare_area > 5580.0} {
    error [format "spare cells take %.0f um2, over their budget of 5,580 um2" $spare_area]
}
puts [format "spare cells: %d groups, %.0f um2" $spare_groups $spare_area]
