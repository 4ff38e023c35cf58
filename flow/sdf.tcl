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

# the longest way from a domain's reset pin through the clears to the ports that it forces
set sta_preset_clear_arcs_enabled 1
set worst 0.0
foreach {reset outputs} {
    rst_core_n {cfg_ack pm_stop_ack}
    rst_sns_n  {sns_ready}
    rst_tx_n   {txd_data[*] txd_k[*] txu_data[*] txu_k[*]}
} {
    foreach path [find_timing_paths -unconstrained -path_delay max -from [get_ports $reset] -to [get_ports $outputs]] {
        set worst [expr {max($worst, [get_property $path arrival])}]
    }
}
puts $arrivals [format "reset_to_output %.3f" $worst]
close $arrivals
