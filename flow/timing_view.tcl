set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner  $::env(VIEW_CORNER)

# one corner a session: with several loaded, a view takes the slow corner's
# clock-to-output and hides hold at the next level up
foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
}
read_db $results/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the kit's extraction rules hold one process model, which every corner takes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/views/${design}_$corner.spef
read_spef $results/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib
