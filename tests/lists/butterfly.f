rtl/torun_pkg.sv
rtl/clock_gate.sv
rtl/prefix_adder.sv
rtl/butterfly.sv
tb/models/icg_model.sv
tests/units/butterfly_tb.sv
