# names from the netlist as the database keeps them, brackets of escaped names escaped
proc odb_name {name} {
    if {[string first "\\" $name] >= 0 || [string first . $name] < 0} {
        return $name
    }
    string map {[ \\[ ] \\]} $name
}

# cells that the change adds: the registers of the patch and every eco_ cell
set ::new_registers {}
set patch [open $::env(ECO_DIR)/cones/patch.txt]
while {[gets $patch line] >= 0} {
    if {[lindex $line 0] eq "register"} {
        lappend ::new_registers [odb_name [lindex $line 1]]
    }
}
close $patch
set ::new_registers [lsort $::new_registers]

proc new_cell {inst} {
    set name [$inst getName]
    expr {[string match eco_* $name] || [lsearch -sorted $::new_registers $name] >= 0}
}
proc new_cells {} {
    lmap inst [[ord::get_db_block] getInsts] { if {![new_cell $inst]} continue; set inst }
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}
proc net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "no pin [$inst getName]/$name"
    }
    return $iterm
}

# reset trees are dont_touch, yet their leaves feed logic as the release's do
proc attach {iterm net} {
    touch $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc destroy {inst} {
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend held $net
            $net setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# nets that lost a load
set ::loosened {}
proc loosen {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        touch $net
        lappend ::loosened $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
}

# nets whose pins changed, for the router to take up again
set ::touched {}
proc touch {net} {
    lappend ::touched [$net getName]
}
proc write_touched {file} {
    set output [open $file w]
    foreach name [lsort -unique $::touched] {
        puts $output $name
    }
    close $output
}
proc touched_nets {} {
    set names {}
    foreach step {cones place clock scan repair} {
        set file $::env(ECO_DIR)/$step/touched.txt
        if {[file exists $file]} {
            set input [open $file]
            lappend names {*}[split [string trim [read $input]] \n]
            close $input
        }
    }
    return [lsort -unique $names]
}

# the release's cells stay where they are: locked around every step that can move
# cells, and an error if one moved all the same
proc lock_release {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced] && ![new_cell $inst]} {
            lappend held $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}
proc unlock_release {held} {
    set moved {}
    foreach {inst status place orient} $held {
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
            lappend moved [$inst getName]
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] release cells moved, such as [lrange $moved 0 4]"
    }
}
