set design  $::env(DESIGN_NAME)
set release $::env(RELEASE_DIR)
set results $::env(ECO_DIR)
set reports $results/cones

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $release/final/$design.odb

set block [ord::get_db_block]
set db    [ord::get_db]

source eco/common.tcl

# a removed register leaves its chain: the flops and the scan output behind it
# take its own scan input, through the hold buffers between them
proc scan_followers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend pins $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set output [[$inst findITerm X] getNet]
            if {[llength [$output getBTerms]]} {
                lappend pins $iterm
            } else {
                lappend pins {*}[scan_followers $output]
            }
        }
    }
    return $pins
}

set removed {}
set added {}
set patch [open $results/cones/patch.txt]
while {[gets $patch line] >= 0} {
    set arguments [lassign $line kind name]
    switch $kind {
        net {
            odb::dbNet_create $block [odb_name $name]
        }
        register -
        cell {
            lassign $arguments master pins
            set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
            foreach {pin_name net_name} $pins {
                attach [pin $inst $pin_name] [net $net_name]
            }
            lappend added [odb_name $name]
        }
        connect {
            lassign $arguments pin_name net_name
            set iterm [pin [instance $name] $pin_name]
            loosen $iterm
            attach $iterm [net $net_name]
        }
        disconnect {
            loosen [pin [instance $name] [lindex $arguments 0]]
        }
        remove {
            set inst [instance $name]
            set scan_input [[pin $inst SCD] getNet]
            set output [[pin $inst Q] getNet]
            foreach iterm [scan_followers $output] {
                loosen $iterm
                attach $iterm $scan_input
            }
            foreach iterm [$inst getITerms] {
                loosen $iterm
            }
            destroy $inst
            lappend removed $name
        }
        hookup -
        choose {
        }
        default {
            error "patch: unknown line $line"
        }
    }
}
close $patch

# dead logic: cells whose outputs reach nothing, and the antenna diodes on their nets
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}
proc sweepable {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^sg13g2_(sdfrbpq|dfrbpq|slgcp|lgcp|antennanp)} [$master getName]]}
}
set work $loosened
set swept_nets $loosened
while {[llength $work]} {
    set work [lassign $work net]
    if {[catch {$net getName}] || [loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![sweepable $driver] || [$driver getName] in $added} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set inner [$iterm getNet]
        if {$inner eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend swept_nets $inner
        if {[$iterm isOutputSignal]} {
            foreach diode [$inner getITerms] {
                if {[[[$diode getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    lappend removed [[$diode getInst] getName]
                    destroy [$diode getInst]
                }
            }
        } else {
            lappend work $inner
        }
    }
    lappend removed [$driver getName]
    destroy $driver
}

# nets that the patch left with no pins, and no load left without a driver
set emptied {}
foreach net [lsort -unique $swept_nets] {
    if {![catch {$net getName}] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend emptied [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    if {!$drivers && [loads $net]} {
        error "net [$net getName] has loads and no driver after the patch: [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]"
    }
}

set listing [open $reports/removed.txt w]
foreach name [lsort $removed] {
    puts $listing $name
}
close $listing
set listing [open $reports/deleted_nets.txt w]
foreach name [lsort $emptied] {
    puts $listing $name
}
close $listing
puts "cones: [llength $added] cells added, [llength $removed] release cells removed, [llength $emptied] empty nets deleted"

write_touched $reports/touched.txt
write_db $results/cones/$design.odb
write_verilog $results/cones/$design.v
