source [file join [file dirname [info script]] layout.tcl]

# CONSTRAINTS
# The function-mode constraints, or the file that SCAN_LINK_SDC names (to see the check fail on
# constraints whose exceptions reach past the scan link). After the clock tree the port budgets
# count from the mean clock arrival, so the SDC is read with the tree marked as built.
set constraints $::env(PROJECT_ROOT)/constraints/func.sdc
if {[info exists ::env(SCAN_LINK_SDC)] && $::env(SCAN_LINK_SDC) ne ""} {
    set constraints $::env(SCAN_LINK_SDC)
}
puts "constraints $constraints"
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $constraints
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] parasitics.tcl]

set failures 0
proc ::fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Endpoints of the paths that find_timing_paths gives for ARGS, each with whether a
# set_max_delay bound times it
proc ::path_ends {min_max args} {
    set ends [dict create]
    foreach path_end [find_timing_paths {*}$args -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [[$path_end path] pin]]
        dict set ends $pin [$path_end is_path_delay]
    }
    return $ends
}

# THE LINK
# Chain 14 crosses from clk to fab_clk through the lockup latch that the scan stitch adds. Its
# endpoints are those of the setup paths through the latch's output.
set latch [get_cells -quiet scan_lockup_14]
if {[llength $latch] != 1} {
    error "scan link: $stage has no lockup latch scan_lockup_14"
}
set link_ends [lsort [dict keys [::path_ends max -through [get_pins scan_lockup_14/Q]]]]
if {![llength $link_ends]} {
    error "scan link: no setup path runs through scan_lockup_14/Q"
}
puts "link endpoints: [join $link_ends {, }]"

# PATHS BETWEEN THE CLOCKS
# Every setup path from clk to fab_clk must be the link's and carry the bound, no hold path may
# end on the link, and no path may run from fab_clk to clk.
set setup_ends [::path_ends max -from [get_clocks clk] -to [get_clocks fab_clk]]
set hold_ends [::path_ends min -from [get_clocks clk] -to [get_clocks fab_clk]]
puts "clk to fab_clk: [dict size $setup_ends] setup endpoints, [dict size $hold_ends] hold endpoints"
dict for {pin bounded} $setup_ends {
    puts "  setup endpoint $pin, bound by set_max_delay: [expr {$bounded ? "yes" : "no"}]"
    if {$pin ni $link_ends} {
        ::fail "setup path from clk to fab_clk ends off the link, at $pin"
    } elseif {!$bounded} {
        ::fail "the link's endpoint $pin has no set_max_delay bound"
    }
}
foreach pin $link_ends {
    if {![dict exists $setup_ends $pin]} {
        ::fail "the link's endpoint $pin has no setup path from clk"
    }
}
dict for {pin bounded} $hold_ends {
    puts "  hold endpoint $pin"
    if {$pin in $link_ends} {
        ::fail "the link's endpoint $pin keeps a hold check"
    } else {
        ::fail "hold path from clk to fab_clk ends off the link, at $pin"
    }
}
set reverse_ends [::path_ends min_max -from [get_clocks fab_clk] -to [get_clocks clk]]
if {[dict size $reverse_ends]} {
    ::fail "paths from fab_clk to clk end at [join [dict keys $reverse_ends] {, }]"
}

# PROBE
# A crossing that a later change adds must keep its checks: a flop on fab_clk is added in this
# session only, its data from the first edge-triggered clk register that is no macro, and must
# get a setup and a hold check without a set_max_delay bound.
set source ""
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
        set source [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
        break
    }
}
if {$source eq ""} {
    error "scan link: no clk register to start the probe from"
}
set fabric_flop [get_cells -of_objects [get_pins [lindex $link_ends 0]]]
set fabric_clock_net [get_nets -of_objects [get_pins -of_objects $fabric_flop -filter "lib_pin_name == CLK"]]
make_instance scan_link_probe [lindex [get_lib_cells */DFFHQNx1_ASAP7_75t_R] 0]
connect_pin [get_full_name [get_nets -of_objects $source]] scan_link_probe/D
connect_pin [get_full_name $fabric_clock_net] scan_link_probe/CLK
set probe_setup [::path_ends max -to [get_pins scan_link_probe/D]]
set probe_hold [::path_ends min -to [get_pins scan_link_probe/D]]
puts "probe from [get_full_name $source] on clk to scan_link_probe/D on fab_clk:\
    setup [expr {[dict size $probe_setup] ? ([dict get $probe_setup scan_link_probe/D] ? "bound by set_max_delay" : "checked") : "not timed"}],\
    hold [expr {[dict size $probe_hold] ? "checked" : "not timed"}]"
if {![dict size $probe_setup] || [dict get $probe_setup scan_link_probe/D]} {
    ::fail "an added path from clk to fab_clk gets no plain setup check"
}
if {![dict size $probe_hold]} {
    ::fail "an added path from clk to fab_clk gets no hold check"
}

if {$failures} {
    puts "FAIL scan_link: $failures failures"
    exit 1
}
puts "PASS scan_link"
