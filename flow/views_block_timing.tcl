# LIBRARIES
source [file dirname [info script]]/views_libraries.tcl

# LAYOUT AND PARASITICS
read_db $::env(VIEW_LAYOUT).odb
read_spef $::env(VIEW_LAYOUT).spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# PORT REFERENCE
# The port delays count from a register of the block near the mean clock arrival. Its early
# and late clock arrival is what the top of the timing view gives its own reference register.
set offsets [open $::env(VIEW_OFFSETS) w]
foreach clock {clk fab_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} {
        error "$clock has no reference register"
    }
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    puts $offsets [format "%s %.3f %.3f %s" $clock $early $late [get_full_name $reference]]
}
close $offsets

# PORT GROUPS
# The routed block gets credit for the clock path that an output's register shares with the
# reference register. A neighbour in the chip shares no path with the block's tree, so the
# view has no such credit, and it is compared with the block timed without it, port by port too.
source [file dirname [info script]]/views_ports.tcl
write_port_report $::env(VIEW_REPORT)
set ::sta_crpr_enabled 0
write_port_report $::env(VIEW_REPORT_NO_CREDIT)
if {[info exists ::env(VIEW_PORT_DETAIL)]} {
    write_port_detail $::env(VIEW_PORT_DETAIL)
}
