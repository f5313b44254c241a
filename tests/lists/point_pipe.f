rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/point_pipe.sv
tb/models/icg_model.sv
tests/units/point_pipe_tb.sv
