rtl/torun_pkg.sv
rtl/prefix_adder.sv
rtl/final_reduction.sv
tests/units/final_reduction_tb.sv
