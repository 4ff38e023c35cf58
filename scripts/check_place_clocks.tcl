foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/check_clocks.tcl

# the scan data pins are open until placement stitches the chains
switch -- $::env(CHECK_STAGE) {
    pdn     { set chains open }
    placed  { set chains stitched }
    default { error "CHECK_STAGE is $::env(CHECK_STAGE), not pdn or placed" }
}

set checks $::env(CHECK_CLOCKS)
if {![llength $checks]} {
    error "CHECK_CLOCKS names no check"
}
set failed 0
foreach check $checks {
    switch -- $check {
        endpoints { set command [list check_endpoints $chains] }
        crossings { set command check_crossings }
        enables   { set command check_gate_enables }
        gates     { set command check_gate_placement }
        default   { error "no clock check named $check" }
    }
    if {[catch $command message]} {
        puts "FAIL: $message"
        incr failed
    }
}
if {$failed} {
    puts "clock checks: $failed of [llength $checks] failed"
    exit 1
}
puts "clock checks: [llength $checks] pass"
