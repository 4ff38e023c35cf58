set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $results/grt

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/cts/$design.odb
source flow/flow_timing.tcl
repair_margins
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back for the detailed router: Metal1 and Metal2 carry the pin
# access and Metal3 the rest of the short hops, so crowding them slows detailed
# routing most
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $reports/congestion.rpt -verbose

# slew and load on the routes' wires, which can run round a macro where the
# placement saw a short way, then timing at both corners
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup_margin 0.02 -hold_margin 0.03
detailed_placement
global_route -start_incremental
global_route -end_incremental

# antennas: diodes where a long wire meets a gate, then the routes they touch again
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# timing on the global routes, both corners, functional mode
estimate_parasitics -global_routing
constraints_as_written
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

write_db $results/grt/$design.odb
write_def $results/grt/$design.def
write_guides $results/grt/$design.guide
