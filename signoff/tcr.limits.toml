# Andradite-TCR, limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed at full rate
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 1.0 }

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# APB clock, functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# west, quad requests
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# north, coefficient writes
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# east, resolved quads
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# south, APB4 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one quad every 4/lanes clocks, sustained
[[goal]]
figure = "quad_clocks_times_lanes"
value = "bench_clocks_per_quad * bench_lanes"
max = 4.0

# a cube quad that spans faces, at most 8/lanes clocks
[[goal]]
figure = "span_clocks_times_lanes"
value = "bench_span_clocks_per_quad * bench_lanes"
max = 8.0

# outline fixed at RTL freeze: 52% utilization at 1.6:1 of the frozen netlist,
# die 227.664 x 143.100 um
[[goal]]
figure = "die_area_um2"
min = 32578.0
max = 32579.5
