rtl/torun_pkg.sv
rtl/clock_gate.sv
rtl/stream_out.sv
tb/models/icg_model.sv
tests/units/stream_out_tb.sv
