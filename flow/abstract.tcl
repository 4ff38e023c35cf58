set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set mode    $::env(VIEW_MODE)

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement
write_sdc -no_timestamp $results/views/${design}_$mode.sdc
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $results/views/$design.v
}
