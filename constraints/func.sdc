source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 667 [get_ports clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every pin of both trees, buffers, gates and register clock pins alike, is held to the 60 ps
# that sign-off sets on register clock pins.
set_max_transition 60 -clock_path [all_clocks]

# The core and the through-bus share no signal in function mode, and the two clocks come from
# unrelated sources, so no path between them is timed as synchronous.
set_clock_groups -asynchronous -allow_paths -name core_fabric -group [get_clocks clk] -group [get_clocks fab_clk]

# SCAN LINK
# The one path between the clocks is scan chain 14's link from the lockup latch scan_lockup_14,
# which holds the core's last flop of the chain, into the scan input of the through-bus's first
# flop. It carries data only in shift mode, where both clocks come from one tester clock, so
# here it only gets a bound of one fabric period and no hold check. The latch opens on the
# falling edge of clk, so a bound of one clk period left it half a period. Both commands start
# from the latch, so every other path between the clocks keeps its setup and hold checks. The
# scan stitch adds the latch after global placement, and until then no path joins the clocks,
# so the two commands apply from the stitch on. Without the latch the link would be timed as
# any other crossing.
if {[llength [get_cells -quiet scan_lockup_14]]} {
    # One fabric period for the link, from the latch to the through-bus flop
    set_max_delay 1000 -ignore_clock_latency -from [get_cells scan_lockup_14] -to [get_clocks fab_clk]
    # No hold check on the link, which is timed for hold in shift mode
    set_false_path -hold -from [get_cells scan_lockup_14] -to [get_clocks fab_clk]
}

# MODE
# Function mode holds scan shift off, so scan paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
# Function mode lets the reset synchronizers drive the logic.
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]
set_load 10 [get_ports {point_out_data[*] point_out_valid}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# RESETS
# Each raw reset feeds only the first flop of its two-flop synchronizer, so it has no clock of
# its own. The bound keeps the reset wire within one period, and hold means nothing there.
set_max_delay 667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# STREAM IN
set core_outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 330 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 300 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# STREAM OUT
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 300 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max 330 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# THROUGH-BUS
set fabric_outside [at_mean_arrival fab_clk]
set point_inputs [get_ports {point_in_data[*] point_in_valid}]
set point_outputs [get_ports {point_out_data[*] point_out_valid}]
set_input_delay {*}$fabric_outside -max 500 $point_inputs
set_input_delay {*}$fabric_outside -min 0 $point_inputs
set_output_delay {*}$fabric_outside -max 500 $point_outputs
set_output_delay {*}$fabric_outside -min 0 $point_outputs

# SCAN PORTS
# The chains carry no function-mode data, but they stay stitched, so their ports get budgets
# here to leave no path unconstrained. Chain 14 starts in the core and ends in the through-bus.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fabric_scan_in [get_ports {scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 300 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 300 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out
