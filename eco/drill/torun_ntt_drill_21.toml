# Drill of the metal-only change rules on release 2.1's routed database, judged against the
# changed RTL of the patched copy (eco/drill/status_tag.patch, which applies to release 2.1's
# sources as it stands) and its synthesis
include = "signoff/torun_ntt.limits.toml"
name = "torun_ntt-drill-21"
design = "build/eco/design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "build/eco/synth/torun_ntt.v"
def = "$flow/results/asap7/torun_ntt/eco/6_final.def"
gds = "$flow/results/asap7/torun_ntt/eco/6_final.gds"

# Only metal may change: the cells of the base layers with their places, fill included, the
# pins, the outline and the ports stay as release 2.1 has them.
[frozen]
start = "$flow/results/asap7/torun_ntt/base/6_final.def"
keep = ["base_layers", "pins", "outline", "ports"]

# TARGETS OF THE ECO
# No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/src/tb/models/fakeram7_256x256.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the core and fabric parts of the one scan chain that joins the two clocks"

# PORT ENVIRONMENT
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "point_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter through two-flop synchronizers"

# 1.5 GHZ GRADE
# The grade's own targets beside the specification's limits, as release 2.1 has them: the core
# clock at 667 ps, a 64-point job within 16,200 ns, and, with each macro's clock gated, at most
# 135 mW at the workload and 2,160 nJ a 64-point job.
[[goal]]
figure = "period_ns"
max = 0.667

[[goal]]
figure = "job64_ns"
value = "bench_job64_cycles * period_ns"
max = 16200

[[goal]]
figure = "power_mw"
max = 135

[[goal]]
figure = "job64_energy_nj"
value = "power_mw * bench_job64_cycles * period_ns / 1000"
max = 2160
