rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
tb/models/icg_model.sv
tb/models/fakeram7_256x256.sv
tests/units/wrappers_tb.sv
