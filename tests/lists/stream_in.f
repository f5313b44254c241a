rtl/torun_pkg.sv
rtl/clock_gate.sv
rtl/stream_in.sv
tb/models/icg_model.sv
tests/units/stream_in_tb.sv
