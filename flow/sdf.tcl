set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

# one corner a session, as for the timing views
foreach library $::env(SDF_LIB_FILES) {
    read_liberty $library
}
read_db $results/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the extraction of the final stage holds one process model, which every corner takes
read_spef $results/final/$design.spef
write_sdf -no_timestamp -digits 4 {*}$::env(SDF_ARGS) $::env(SDF_FILE)

# mean clock arrival at the registers of each domain, where its port budgets start
set arrivals [open $::env(SDF_ARRIVALS) w]
foreach clock {clk_core clk_sns clk_rxu clk_rxd clk_tx} {
    puts $arrivals [format "%s %.3f" $clock [mean_clock_arrival $clock]]
}
close $arrivals
