# spare flop clocks
# each spare group joins one clock, on the net that feeds that clock's gates and free
# flops, so that the tree gives its flops a leaf of their own domain
set spare_block [ord::get_db_block]
set spare_flops {}
set placed_flops {}
foreach inst [$spare_block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops [list $inst $x $y]
    } else {
        lappend placed_flops [list $inst $x $y]
    }
}

# the net above a flop's clock pin and any clock gates in front of it
proc spare_domain_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_s?lgcp_} [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            return $net
        }
        set net [[$gate findITerm CLK] getNet]
    }
    error "clock pin of [$inst getName] is not connected"
}

# clocks: each clock's flops, by the net that feeds its gates and free flops
set domain_flops [dict create]
foreach flop $placed_flops {
    dict lappend domain_flops [[spare_domain_net [lindex $flop 0]] getName] $flop
}

# the spare flops by group
set spare_members [dict create]
foreach spare $spare_flops {
    regexp {^(spare_\d+)_dff_(\d)} [[lindex $spare 0] getName] -> group index
    dict set spare_members $group $index $spare
}
set units [$spare_block getDefUnits]

# the first flop of each group takes the clock of most of the sixteen flops nearest
# to the group
proc spare_majority {group} {
    lassign [dict get $::spare_members $group 0] inst x y
    set nearest [lrange [lsort -integer -index 0 [lmap flop $::placed_flops {
        list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] [lindex $flop 0]
    }]] 0 15]
    set votes [dict create]
    foreach entry $nearest {
        dict incr votes [[spare_domain_net [lindex $entry 1]] getName]
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}
set assigned [dict create]
foreach group [lsort [dict keys $spare_members]] {
    dict set assigned $group 0 [spare_majority $group]
}

# a clock of few flops wins few groups that way, so the second flops go first to the
# clocks other than the largest, up to their share of the 40 spare flops and three at
# least, each to the group that brings the most of that clock's flops within 400 um
# of a spare flop of its own. The rest follow their group's first flop
set reach [expr {round(400.0 * $units)}]
proc spare_near {group flops} {
    lassign [dict get $::spare_members $group 0] inst x y
    set found {}
    foreach flop $flops {
        if {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) <= $::reach} {
            lappend found [lindex $flop 0]
        }
    }
    return $found
}
set by_size [lsort -command {apply {{a b} { expr {[llength [dict get $::domain_flops $b]] - [llength [dict get $::domain_flops $a]]} }}} \
    [dict keys $domain_flops]]
set spare_count [expr {2 * [dict size $spare_members]}]
foreach net [lrange $by_size 1 end] {
    set flops [dict get $domain_flops $net]
    set covered [dict create]
    set held 0
    dict for {group clocks} $assigned {
        if {$net in [dict values $clocks]} {
            incr held [llength [lsearch -all -exact [dict values $clocks] $net]]
            foreach inst [spare_near $group $flops] {
                dict set covered $inst 1
            }
        }
    }
    set share [expr {max(3, int(ceil(double([llength $flops]) * $spare_count / [llength $placed_flops])))}]
    for {} {$held < $share} {incr held} {
        set best ""
        set best_gain -1
        dict for {group clocks} $assigned {
            if {[dict exists $clocks 1]} {
                continue
            }
            set gain 0
            foreach inst [spare_near $group $flops] {
                incr gain [expr {![dict exists $covered $inst]}]
            }
            if {$gain > $best_gain} {
                set best $group
                set best_gain $gain
            }
        }
        if {$best eq ""} {
            break
        }
        foreach inst [spare_near $best $flops] {
            dict set covered $inst 1
        }
        dict set assigned $best 1 $net
    }
}
dict for {group clocks} $assigned {
    if {![dict exists $clocks 1]} {
        dict set assigned $group 1 [dict get $clocks 0]
    }
}

# each flop on its clock's net
set spare_domains [dict create]
set spare_nets [dict create]
dict for {group clocks} $assigned {
    dict for {index net} $clocks {
        set inst [lindex [dict get $spare_members $group $index] 0]
        set clock_pin [$inst findITerm CLK]
        $inst setDoNotTouch 0
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect [$spare_block findNet $net]
        $inst setDoNotTouch 1
        dict lappend spare_domains [clock_port $clock_pin] $group
        dict set spare_nets [clock_port $clock_pin] $net
    }
}

# the distance from each clock's flops to the nearest spare flop of that clock
dict for {clock groups} $spare_domains {
    set net [dict get $spare_nets $clock]
    set distances {}
    foreach flop [dict get $domain_flops $net] {
        set nearest {}
        foreach group [lsort -unique $groups] {
            lassign [dict get $spare_members $group 0] inst x y
            lappend nearest [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        }
        lappend distances [lindex [lsort -integer $nearest] 0]
    }
    set distances [lsort -integer $distances]
    puts [format "spare flops on %-8s %2d in %2d groups, flops to the nearest: median %.0f um, 90 %% within %.0f um" $clock \
        [llength $groups] [llength [lsort -unique $groups]] \
        [expr {double([lindex $distances [expr {[llength $distances] / 2}]]) / $units}] \
        [expr {double([lindex $distances [expr {int(0.9 * [llength $distances])}]]) / $units}]]
}
