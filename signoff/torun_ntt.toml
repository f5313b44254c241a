include = "signoff/torun_ntt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/torun_ntt/base/1_2_yosys.v"
def = "build/flow/results/asap7/torun_ntt/base/6_final.def"
gds = "build/flow/results/asap7/torun_ntt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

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
