# clocks
# the tester drives every clock port at 25 MHz while the chains shift
set period_shift 40.0

create_clock -name clk_core -period $period_shift [get_ports clk_core]
create_clock -name clk_sns  -period $period_shift [get_ports clk_sns]
create_clock -name clk_rxu  -period $period_shift [get_ports clk_rxu]
create_clock -name clk_rxd  -period $period_shift [get_ports clk_rxd]
create_clock -name clk_tx   -period $period_shift [get_ports clk_tx]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3  [get_clocks clk_sns]
set_clock_uncertainty -setup 0.4  [get_clocks {clk_rxu clk_rxd clk_tx}]
set_clock_uncertainty -hold  0.05 [all_clocks]

# mode
# shift mode holds the scan enable and the test mode high, so every flop takes its
# scan input, the reset synchronizers are bypassed and the SRAMs stay disabled
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# the tester drives every input and strobes every output half a shift period
# from the clock edge
set tester [expr {0.5 * $period_shift}]

# sensor port
set sensor [at_mean_arrival clk_sns]
set_input_delay  {*}$sensor -max $tester [get_ports {sns_data[*] sns_valid sns_first}]
set_input_delay  {*}$sensor -min 0.0     [get_ports {sns_data[*] sns_valid sns_first}]
set_output_delay {*}$sensor -max $tester [get_ports sns_ready]
set_output_delay {*}$sensor -min 0.0     [get_ports sns_ready]

# upstream link
set upstream [at_mean_arrival clk_rxu]
set_input_delay {*}$upstream -max $tester [get_ports {rxu_data[*] rxu_k[*]}]
set_input_delay {*}$upstream -min 0.0     [get_ports {rxu_data[*] rxu_k[*]}]

# downstream link
set downstream [at_mean_arrival clk_rxd]
set_input_delay {*}$downstream -max $tester [get_ports {rxd_data[*] rxd_k[*]}]
set_input_delay {*}$downstream -min 0.0     [get_ports {rxd_data[*] rxd_k[*]}]

# transmit lanes
set transmit [at_mean_arrival clk_tx]
set_output_delay {*}$transmit -max $tester [get_ports {txu_data[*] txu_k[*] txd_data[*] txd_k[*]}]
set_output_delay {*}$transmit -min 0.0     [get_ports {txu_data[*] txu_k[*] txd_data[*] txd_k[*]}]

# scan ports
# chains 0 to 3 shift on clk_core and 4 to 7 on clk_sns, clk_rxu, clk_rxd and clk_tx
foreach chain {0 1 2 3 4 5 6 7} clock {clk_core clk_core clk_core clk_core clk_sns clk_rxu clk_rxd clk_tx} {
    set chain_clock [at_mean_arrival $clock]
    set_input_delay  {*}$chain_clock -max $tester [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_clock -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $tester [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# functional bound
# asynchronous ports and crossings keep their functional bound of one core period,
# since the limit on set_max_delay holds in every mode
set period_core 8.333

# register port and drain handshake
# the four-phase request is synchronized into clk_core before address, data and
# write enable are sampled, and the answer is held until the request falls, so each
# of these ports is bounded to one core period and has no hold check
set handshake_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] pm_stop_req}]
set handshake_outputs [get_ports {cfg_ack cfg_rdata[*] pm_stop_ack}]
set_max_delay $period_core -ignore_clock_latency -from $handshake_inputs
set_false_path -hold -from $handshake_inputs
set_max_delay $period_core -ignore_clock_latency -to $handshake_outputs
set_false_path -hold -to $handshake_outputs

# resets
# with the synchronizers bypassed every reset input reaches its flops directly, and
# is still bounded to one core period with no hold check
set reset_inputs [get_ports {por_n rst_core_n rst_sns_n rst_rxu_n rst_rxd_n rst_tx_n}]
set_max_delay $period_core -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings
# each crossing carries a Gray pointer that steps once a source cycle, a level through
# a two-flop synchronizer, or data held still behind one of these, so its delay keeps
# the functional bound and its hold is not checked. The receivers pass the
# neighbour's hold flags straight to the transmit lanes, and the lanes acknowledge
# the upstream receiver's relay mailbox
foreach {source destination} {
    clk_sns clk_core  clk_core clk_sns
    clk_rxu clk_core  clk_core clk_rxu
    clk_rxd clk_core  clk_core clk_rxd
    clk_tx  clk_core  clk_core clk_tx
    clk_rxu clk_tx    clk_rxd  clk_tx
    clk_tx  clk_rxu
} {
    set_max_delay $period_core -ignore_clock_latency -from [get_clocks $source] -to [get_clocks $destination]
    set_false_path -hold -from [get_clocks $source] -to [get_clocks $destination]
}
