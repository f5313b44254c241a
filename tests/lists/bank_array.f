rtl/torun_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
rtl/bank_array.sv
tb/models/icg_model.sv
tb/models/fakeram7_256x256.sv
tests/units/bank_array_tb.sv
