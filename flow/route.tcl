set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $results/route

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/grt/$design.odb
source flow/flow_timing.tcl
repair_margins
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the thread count is pinned: the routes and their run time follow it
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $reports/drc.rpt -verbose 1
write_db $results/route/$design.odb
write_def $results/route/$design.def
