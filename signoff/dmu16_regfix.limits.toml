# dmu16_regfix sign-off limits, the register port fix on the 16-lane grade of dmu

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the 31,000 cells estimated for 16 lanes
cells = 62000

# 2% per rail at 1.25 times the virus power is 1.6% at the virus power
[limits]
ir_drop_pct = 1.6

[power]
workload = "+test=virus"

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

# Test clock through the clk port
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "bist"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

# Stack in
[[timing.port]]
name = ["stk_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 25

# Depth out
[[timing.port]]
name = ["dep_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 25

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 25

# Scan pins
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 25

# Clocks, resets and static pins
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 25

# Sustained throughput at 16 lanes, one pixel per 8 cycles
[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.08

# Outline 1.3 times as wide as high
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.28
max = 1.32

# Outline of release 1.1, which the fix keeps
[[goal]]
figure = "die_area_um2"
max = 3885000
