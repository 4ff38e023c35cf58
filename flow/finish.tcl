set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $results/final

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/route/$design.odb
source flow/flow_timing.tcl

# fill cells only: the kit's decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# checks of the finished layout
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# the extraction drops the router's patches, so the layout is written before it
write_db $results/final/$design.odb
write_def $results/final/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final/$design.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
foreach corner {slow fast} {
    report_clock_latency -corner $corner > $reports/latency_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
write_slack_summary $reports/slack.tsv
report_design_area
