kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 placed cells: the ceiling is twice that, because
# synthesis settings alone move the count by half
cells = 64000

# setup at the slow corner, hold at slow and fast, power at typical
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid; TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# register port data is bounded to one core period by the handshake; no
# crossing or asynchronous input gets a looser bound
[timing]
max_delay_ns = 8.333

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sns"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_rxu"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_rxd"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

# scan shift: the tester drives every clock port at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sns"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_rxu"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_rxd"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_tx"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# every port: driver and load at the block boundary
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sensor input 4.5 ns, ready output 4.0 ns
[[timing.port]]
name = "sns_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# receive input 5.1 ns
[[timing.port]]
name = ["rxu_*", "rxd_*"]
modes = ["func"]
input_ns = [0.0, 5.1]

# transmit output 5.8 ns
[[timing.port]]
name = ["txu_*", "txd_*"]
modes = ["func"]
output_ns = [0.0, 5.8]

# throughput: one event per 12 core cycles, one neighbour packet per core cycle
[[goal]]
figure = "bench_event_interval_cycles"
max = 12.0

[[goal]]
figure = "bench_packet_interval_cycles"
max = 1.0

# outline: a rectangle of 1.25:1 whose core, less the keep-out, is 53 % used. The die
# of release 2.x was derived at its RTL freeze, 2,204.16 by 1,769.04 um; the bounds
# hold utilization within about 0.3 points of 53 %
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.23
max = 1.27

[[goal]]
figure = "die_area_um2"
min = 3877000
max = 3921000

# power of release 2.x on the sustained workload at the typical corner
[[goal]]
figure = "power_mw"
max = 60.0
