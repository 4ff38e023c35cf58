read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
}
proc um {value} {
    expr {double($value) / $::units}
}
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# targets of the specification. Release 2.0's outline was derived for 53 % of the core
# less the keep-out after routing, and release 2.x keeps it with its pins. Release
# 2.2's repairs add 3 % of cell area to it, so its routed layout fills 54.0 %, held
# here within 0.3 points. A placed design has no clock tree and no hold buffers yet,
# which add about a point and a half, so it may lie two points below 53 %
switch -- $::env(CHECK_STAGE) {
    routed  { set utilization_target 0.540; set utilization_band {-0.003 0.003} }
    placed  { set utilization_target 0.530; set utilization_band {-0.020 0.005} }
    default { error "CHECK_STAGE is $::env(CHECK_STAGE), not placed or routed" }
}
set aspect_target         1.25
set keepout               250.0
set halo                  20.0
set orientations {
    *u_ibuf0*    MX
    *u_ibuf1*    MX
    *u_bin_even* MX
    *u_bin_odd*  MX
    *u_history*  R0
    *u_pending*  R0
    *coin*       MX
    *pair*       MX
}
set edges {
    sns_*  bottom
    rxu_*  left
    txu_*  left
    rxd_*  right
    txd_*  right
    cfg_*  top
    pm_*   top
    clk_*  top
    por_n  top
    rst_*  top
    scan_* top
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}

# outline
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > 0.01} {
    fault [format "core is %.1f x %.1f um, %.3f:1 against %.2f:1" $core_width $core_height $aspect $aspect_target]
}

# keep-out at the core's north-east corner
set keep_x1 [expr {[$core xMax] - round($keepout * $units)}]
set keep_y1 [expr {[$core yMax] - round($keepout * $units)}]
set keep_x2 [$core xMax]
set keep_y2 [$core yMax]

set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set macros     {}
set flops      {}
set spares     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {![$inst isPlaced]} {
        fault "[$inst getName] is not placed"
    }
    if {[overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
        fault "[$inst getName] lies in the keep-out"
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spares $inst
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        lappend flops $inst
    }
}

set keepout_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
        lappend keepout_blocked [[$box getTechLayer] getName]
    }
}
foreach layer [concat $signal_layers TopMetal1] {
    if {$layer ni $keepout_blocked} {
        fault "the keep-out has no routing blockage on $layer"
    }
}

# supply wires: nothing in the keep-out, and only the grid's layers
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps $wire $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
                fault "[$net getName] has a wire in the keep-out"
                break
            }
            if {![$wire isVia] && [[$wire getTechLayer] getName] ni $supply_layers} {
                fault "[$net getName] has a wire on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}

# utilization: cells, spare cells included, and macros over the core less the keep-out
set free_core   [expr {$core_width * $core_height - $keepout * $keepout}]
set utilization [expr {($cell_area + $macro_area) / $free_core}]
set utilization_without_spares [expr {($cell_area - $spare_area + $macro_area) / $free_core}]
lassign $utilization_band below above
if {$utilization < $utilization_target + $below || $utilization > $utilization_target + $above} {
    fault [format "utilization %.1f %% against %.1f to %.1f %% when %s" [expr {100 * $utilization}] \
        [expr {100 * ($utilization_target + $below)}] [expr {100 * ($utilization_target + $above)}] $::env(CHECK_STAGE)]
}

# macros
if {[llength $macros] != [dict size $orientations]} {
    fault "[llength $macros] macros against [dict size $orientations] in the floorplan"
}
dict for {pattern orientation} $orientations {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
    if {[llength $found] != 1} {
        fault "[llength $found] macros match $pattern"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    if {[$inst getOrient] ni {R0 MX}} {
        fault "[$inst getName] is turned to [$inst getOrient]"
    } elseif {[$inst getOrient] ne $orientation} {
        fault "[$inst getName] is [$inst getOrient], the floorplan has $orientation"
    }
}
set gap [expr {round(2 * $halo * $units)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [expr {[$box xMin] - $gap + 1}] [expr {[$box yMin] - $gap + 1}] \
                [expr {[$box xMax] + $gap - 1}] [expr {[$box yMax] + $gap - 1}]]} {
            fault "[$inst getName] and [$other getName] are less than [expr {2 * $halo}] um apart"
        }
    }
}

# spare cells: fixed in rows clear of the halos, inputs on their own group's tie
# cells, outputs open, flops on a clock
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
proc in_row {inst} {
    set box [$inst getBBox]
    if {![dict exists $::rows_at [$box yMin]]} {
        return 0
    }
    foreach row [dict get $::rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax] && [$box yMax] <= [$row_box yMax]} {
            return 1
        }
    }
    return 0
}
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# the group of the spare tie cell that alone drives a net, or nothing
proc spare_tie {net master} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
        return ""
    }
    set inst [[lindex $found 0] getInst]
    if {[[$inst getMaster] getName] ne $master || ![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        return ""
    }
    return $group
}

# the clock port behind a net, through the tree's buffers, inverters and gates
proc clock_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match clk_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set found [drivers $net]
        if {[llength $found] != 1} {
            break
        }
        set inst [[lindex $found 0] getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $units)}]
    lappend halos [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set spare_groups [dict create]
set spare_flops  0
set spare_clocks [dict create]
foreach inst $spares {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(spare_\d+)_} $name -> group]} {
        fault "$name belongs to no spare group"
        continue
    }
    dict incr spare_groups $group
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![in_row $inst]} {
        fault "$name is not in a row"
    }
    foreach box $halos {
        if {[overlaps [$inst getBBox] {*}[lrange $box 1 end]]} {
            fault "$name lies in the halo of [lindex $box 0]"
            break
        }
    }
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
        fault "$name is a spare clock gate"
        continue
    }
    set flop [regexp {^sg13g2_s?df} $master]
    set tie  [regexp {^sg13g2_tie(lo|hi)$} $master]
    incr spare_flops $flop
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {!$tie} {
                fault "spare output $name/$pin drives [$net getName]"
                continue
            }
            set loads {}
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    lappend loads $other
                }
            }
            if {[llength [drivers $net]] != 1 || [llength [$net getBTerms]]} {
                fault "spare tie net [$net getName] has another driver or a port"
            }
            if {[llength $loads] > 8} {
                fault "$name drives [llength $loads] pins, over 8"
            }
            foreach load $loads {
                if {![string match ${group}_* [[$load getInst] getName]]} {
                    fault "$name drives [[$load getInst] getName]/[[$load getMTerm] getName] outside its group"
                    break
                }
            }
        } elseif {![$iterm isInputSignal]} {
            continue
        } elseif {[regexp {^sg13g2_antenna} $master]} {
            if {$net ne "NULL"} {
                fault "spare diode $name is on [$net getName]"
            }
        } elseif {$flop && $pin eq "CLK"} {
            set clock [expr {$net eq "NULL" ? "" : [clock_source $net]}]
            if {$clock eq ""} {
                fault "spare flop $name has no clock on its clock pin"
            } else {
                dict incr spare_clocks $clock
            }
        } elseif {$flop && $pin eq "RESET_B"} {
            if {[spare_tie $net sg13g2_tiehi] ne $group} {
                fault "$name/$pin is not on a tie-high net of $group"
            }
        } elseif {[spare_tie $net sg13g2_tielo] ne $group} {
            fault "$name/$pin is not on a tie-low net of $group"
        }
    }
}
if {![dict size $spare_groups]} {
    fault "no spare cells"
}

# pins by edge
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {$expected eq "" || ![llength $pins]} {
        fault "port $name has no edge in the floorplan or no pin"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distance [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$edge ne $expected} {
        fault "port $name is on the $edge edge, the floorplan has $expected"
    }
    if {[overlaps $shape $keep_x1 $keep_y1 [$die xMax] [$die yMax]]} {
        fault "port $name is in the keep-out"
    }
    if {[string match clk_* $name] && (abs($x - $centre) > 0.05 * [$die dx] || $x >= $keep_x1)} {
        fault "clock port $name is not north of the centre"
    }
    if {[[$shape getTechLayer] getName] ni $signal_layers} {
        fault "port $name is on [[$shape getTechLayer] getName]"
    }
}

# routing layers: the flow's setting and any signal wiring so far
if {$::env(MIN_ROUTING_LAYER) ni $signal_layers || $::env(MAX_ROUTING_LAYER) ni $signal_layers} {
    fault "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set def [open $::env(CHECK_DEF)]
set text [read $def]
close $def
set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set routed_nets [regexp -all {\+ ROUTED } $nets_section]
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets_section] {
    if {$layer ni $signal_layers} {
        fault "signal wiring on $layer"
        break
    }
}

# signal wiring in the keep-out: each point of a route, with * for a repeated coordinate
set keepout_wires 0
foreach statement [regexp -all -inline {(?:ROUTED|NEW) [^\n]*} $nets_section] {
    set last_x ""
    set last_y ""
    foreach {point x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $statement] {
        if {$x eq "*"} {
            set x $last_x
        }
        if {$y eq "*"} {
            set y $last_y
        }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
            error "cannot read the route point $point"
        }
        if {$last_x eq ""} {
            set last_x $x
            set last_y $y
        }
        if {max($x, $last_x) > $keep_x1 && min($x, $last_x) < $keep_x2 && max($y, $last_y) > $keep_y1 && min($y, $last_y) < $keep_y2} {
            incr keepout_wires
            break
        }
        set last_x $x
        set last_y $y
    }
}
if {$keepout_wires} {
    fault "$keepout_wires wiring statements reach into the keep-out"
}

# scan: every flop but the spare ones a scan flop on the scan enable; chains are
# stitched after placement
proc source_through_buffers {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
            break
        }
        incr inversions [expr {$kind eq "inv"}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net [expr {$inversions % 2}]
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set plain      0
set off_enable 0
set stitched   0
foreach inst $flops {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        incr plain
        continue
    }
    if {[source_through_buffers [[$inst findITerm SCE] getNet]] ne [list $scan_en_net 0]} {
        incr off_enable
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$plain} {
    fault "$plain flops are not sg13g2_sdfrbpq"
}
if {$off_enable} {
    fault "$off_enable scan flops are not on scan_en"
}

set chain_ends 0
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [source_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]] net inverted
    foreach iterm [$net getITerms] {
        if {!$inverted && [$iterm isOutputSignal] && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
            incr chain_ends
            if {[regexp {first_stage|por_first|rst_first} [[$iterm getInst] getName]]} {
                fault "scan chain $chain ends on the synchronizer stage [[$iterm getInst] getName]"
            }
        }
    }
}
if {$stitched == 0 && $chain_ends == 0} {
    set chain_state "not stitched yet: every scan input open, scan outputs tied"
} elseif {$stitched == [llength $flops] && $chain_ends == 8} {
    set chain_state "8 chains stitched"
} else {
    set chain_state "partly stitched"
    fault "$stitched of [llength $flops] scan inputs and $chain_ends of 8 scan outputs are connected"
}

puts [format "%-20s %.1f x %.1f um (%.3f:1)" core $core_width $core_height $aspect]
puts [format "%-20s %.2f %% (cells %.0f um2, macros %.0f um2, keep-out left out), %.2f %% without spare cells" \
    utilization [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $utilization_without_spares}]]
puts [format "%-20s %d" macros [llength $macros]]
puts [format "%-20s %d, %s" "scan flops" [llength $flops] $chain_state]
puts [format "%-20s %d groups, %d cells, %.0f um2, %d flops clocked by %s" "spare cells" [dict size $spare_groups] \
    [llength $spares] $spare_area $spare_flops [join [lmap {clock count} $spare_clocks { list $clock $count }] ", "]]
puts [format "%-20s %s to %s, %d nets routed" "signal layers" $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) $routed_nets]

foreach text $faults {
    puts "FAIL: $text"
}
if {[llength $faults]} {
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check: pass"
