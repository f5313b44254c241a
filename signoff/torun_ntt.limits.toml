kind = "block"
kit = "asap7"
# Planned size as corrected by the first synthesis at D = 16 (about 42,000 cells), doubled as a ceiling
cells = 84000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# STREAM INTERFACES
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

# THROUGH-BUS
[[timing.port]]
name = "point_in_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "point_out_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# THROUGHPUT
# 64-point job, load and unload included, against 1,472 x 256/D + 6,000 cycles
[[goal]]
figure = "job64_cycles_over_bound"
value = "bench_job64_cycles - (1472 * 256 / bench_digit_bits + 6000)"
max = 0

# OUTLINE
# Fixed at RTL freeze: 62% starting utilization of the frozen netlist, a 4:3 die long west to east
[[goal]]
figure = "die_area_um2"
min = 102600
max = 103600
