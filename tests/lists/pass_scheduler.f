rtl/torun_pkg.sv
rtl/pass_scheduler.sv
tests/units/pass_scheduler_tb.sv
