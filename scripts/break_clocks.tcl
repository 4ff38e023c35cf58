read_db $::env(BREAK_DB)
set block [ord::get_db_block]

# spare cells and their nets are held against change, so the edit lifts that
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc rewire {pin net} {
    if {[$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
    }
    $pin connect $net
}

lassign $::env(BREAK_EDIT) edit first second third
switch -- $edit {
    cut-clock {
        set pin [[instance $first] findITerm CLK]
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
    }
    enable-from {
        rewire [[instance $first] findITerm GATE] [[[instance $second] findITerm Q] getNet]
    }
    behind-gate {
        rewire [[instance $first] findITerm CLK] [[[instance $second] findITerm GCLK] getNet]
    }
    move {
        set inst [instance $first]
        set units [$block getDefUnits]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round($second * $units)}] [expr {$y + round($third * $units)}]
    }
    default {
        error "no edit named $edit"
    }
}
puts "edited: $::env(BREAK_EDIT)"
write_db $::env(BREAK_OUT)
