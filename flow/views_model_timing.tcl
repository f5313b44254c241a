# LIBRARIES
source [file dirname [info script]]/views_libraries.tcl
read_liberty $::env(VIEW_LIBERTY)
set model [lindex [get_lib_cells */torun_ntt] 0]

# TOP
# The top holds the timing view and one register for each clock, which stands for the
# neighbours that the port budgets count from.
set widths {}
set directions {}
foreach port [get_lib_pins -of_objects $model] {
    set name [get_name $port]
    set base $name
    set width 0
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {$bit + 1}]
    }
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
        dict set widths $base $width
    }
    dict set directions $base [get_property $port direction]
}
set lines {}
set connections {}
dict for {base width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  [dict get $directions $base] ${range}$base;"
    lappend connections ".$base\($base\)"
}
set top [open $::env(VIEW_TOP) w]
puts $top "module views_top ([join [dict keys $widths] {, }]);"
puts $top [join $lines \n]
puts $top "  torun_ntt block ([join $connections {, }]);"
foreach clock {clk fab_clk} {
    puts $top "  DFFHQNx1_ASAP7_75t_R reference_$clock (.CLK($clock), .D(1'b0), .QN());"
}
puts $top "endmodule"
close $top
read_verilog $::env(VIEW_TOP)
link_design views_top

# REFERENCE REGISTERS
# Each reference register is clocked as the routed block's own reference register, early and
# late. The wire from the port takes no derate, because the routed arrival already has it.
set offsets [open $::env(VIEW_OFFSETS) r]
set arrivals {}
while {[gets $offsets line] >= 0} {
    lassign $line clock early late
    set_assigned_delay -net -min -from [get_ports $clock] -to [get_pins reference_$clock/CLK] $early
    set_assigned_delay -net -max -from [get_ports $clock] -to [get_pins reference_$clock/CLK] $late
    dict set arrivals $clock [list $early $late]
}
close $offsets

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach clock {clk fab_clk} {
    set_timing_derate -early 1.0 -net_delay [get_nets $clock]
    set_timing_derate -late 1.0 -net_delay [get_nets $clock]
}

# REFERENCE CHECK
dict for {clock times} $arrivals {
    set pin [get_pins reference_$clock/CLK]
    set found [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    foreach want $times have $found {
        if {abs($want - $have) > 0.1} {
            error "reference_$clock is clocked at $found, not at $times as in the routed block"
        }
    }
}

# PORT GROUPS
source [file dirname [info script]]/views_ports.tcl
write_port_report $::env(VIEW_REPORT)
if {[info exists ::env(VIEW_PORT_DETAIL)]} {
    write_port_detail $::env(VIEW_PORT_DETAIL)
}
