# Nzega-MEU sign-off limits of the 133 MHz speed grade, from the specification
# The same block and outline as the 125 MHz grade, with the core clock at
# 7.5 ns and the stream budgets kept at the same share of its period.
kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the estimate of 110,000 cells
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# core and fabric clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

# scan shift at 25 MHz
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# clock and reset pins
[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n", "hresetn"]
driver = "sg13g2_buf_2"

# sample stream, west edge: 45% of the core period (3.6 ns at 125 MHz, 3.375 ns at 133 MHz)
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20

# moment stream, east edge: 40% of the core period (3.2 ns at 125 MHz, 3.0 ns at 133 MHz)
[[timing.port]]
name = ["mom_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# AHB-Lite, south edge, on the fabric clock, which does not move
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# test pins, static in functional mode
[[timing.port]]
name = ["test_mode", "scan_*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained throughput against (M - 1 + 4/N) x G
[[goal]]
figure = "dwell_cycle_ratio"
value = "bench_dwell_cycles / bench_dwell_bound_cycles"
max = 1.0

# the outline of the 125 MHz grade: die 3474.72 x 2494.80 um
[[goal]]
figure = "die_area_um2"
min = 8668600
max = 8668900
