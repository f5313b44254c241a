rtl/torun_pkg.sv
rtl/clock_gate.sv
rtl/carry_save_tree.sv
rtl/prefix_adder.sv
rtl/final_reduction.sv
rtl/mont_mul.sv
tb/models/icg_model.sv
tests/mont_mul/tb_mont_mul.sv
