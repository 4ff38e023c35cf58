# spare flop clocks
# each spare group joins the clock of most of the sixteen flops nearest to it, on the
# net that feeds that clock's gates and free flops, so that the tree gives its flops
# a leaf of their own domain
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

set spare_domains [dict create]
set spare_members [dict create]
foreach spare $spare_flops {
    lassign $spare inst x y
    regexp {^(spare_\d+)_} [$inst getName] -> group
    dict lappend spare_members $group $spare
}

# one clock for each group, by the flops nearest to its first flop
dict for {group members} $spare_members {
    lassign [lindex $members 0] inst x y
    set nearest [lrange [lsort -integer -index 0 [lmap flop $placed_flops {
        list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] [lindex $flop 0]
    }]] 0 15]
    set votes [dict create]
    foreach entry $nearest {
        dict incr votes [[spare_domain_net [lindex $entry 1]] getName]
    }
    set domain [$spare_block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]]
    foreach member $members {
        set inst [lindex $member 0]
        set clock_pin [$inst findITerm CLK]
        $inst setDoNotTouch 0
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect $domain
        $inst setDoNotTouch 1
    }
    dict incr spare_domains [clock_port [[lindex $members 0 0] findITerm CLK]]
}
puts "spare groups by clock: $spare_domains"
