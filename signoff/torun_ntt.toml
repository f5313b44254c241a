include = "signoff/torun_ntt.limits.toml"
design = "design.json"
patience = 3

# A copy of the flow's folder can be judged in place of the build's with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/torun_ntt.v"
def = "$flow/results/asap7/torun_ntt/base/6_final.def"
gds = "$flow/results/asap7/torun_ntt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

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
# The grade's own targets beside the specification's limits: the core clock at 667 ps, a
# 64-point job within 16,200 ns, and, with each macro's clock gated, at most 135 mW at the
# workload and 2,160 nJ a 64-point job.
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
