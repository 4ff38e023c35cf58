set_thread_count $::env(NUM_CORES)

read_liberty -dont_use $::env(SYNTH_DONT_USE) [lindex $::env(SLOW_LIB_FILES) 0]
foreach library [lrange $::env(SLOW_LIB_FILES) 1 end] {
    read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_DIR)/stages

report_results
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.rpt
write_netlist $::env(SYNTH_NETLIST)
