set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/floorplan/$design.odb
read_sdc $::env(SDC_FILE)

# every flop becomes its scan twin, with the scan enable wired now and the scan
# data left open until the chains are stitched by location after placement
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq_(\d+)$} $master -> drive]} {
        continue
    }
    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend wiring [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    # the scan twin has two pins more, which swapMaster refuses, so the flop is made anew
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_$drive] $name]
    foreach {pin net} $wiring {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan flops: $swapped swapped to sg13g2_sdfrbpq"

write_db $results/scan/$design.odb
write_def $results/scan/$design.def
