source [file join [file dirname [info script]] layout.tcl]

# TIMING AT THE SLOW CORNER
# After the clock tree the port budgets count from the mean clock arrival, so the SDC is read
# with the tree marked as built and the clocks propagated.
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] parasitics.tcl]

# ARITHMETIC STAGES
# Each stage is known by the registers that capture its result.
set spread_limit 50.0
set stages {
    multiplicand_triple {^u_mont_mul\.multiplicand_triple\[}
    lookahead           {^u_mont_mul\.(lookahead_word|low_partial_sum|low_partial_carry|next_low_product)\[}
    stage_p             {^u_mont_mul\.partial_(sum|carry)\[}
    stage_a             {^u_mont_mul\.(acc_sum\[|acc_carry\[|acc_extra\$)}
    quotient_loop       {^u_mont_mul\.quotient_copy\[}
    final_reduction     {^u_mont_mul\.product\[}
    butterfly_add       {^u_butterfly\.sum_register\[}
    butterfly_subtract  {^u_butterfly\.diff_register\[}
}

set worst [dict create]
set where [dict create]
set counts [dict create]
set tied [dict create]
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    foreach {name pattern} $stages {
        if {![regexp $pattern $cell]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e29} {
            # A bit that is constant by construction (the low carry bit) is tied off and has no path.
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                dict incr tied $name
                break
            }
            error "stage slack: $cell/D of $name has no setup check"
        }
        dict incr counts $name
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
            dict set where $name $cell
        }
        break
    }
}

# SPREAD
foreach {name pattern} $stages {
    if {![dict exists $worst $name]} {
        error "stage slack: no register of $name in $stage"
    }
    set constant [expr {[dict exists $tied $name] ? [dict get $tied $name] : 0}]
    puts [format "%-20s %4d endpoints (%d tied off)  worst %7.1f ps  at %s" $name [dict get $counts $name] $constant \
        [dict get $worst $name] [dict get $where $name]]
}
set slacks [dict values $worst]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts [format "FIGURE stage_slack_spread_ps %.1f" $spread]
if {$spread <= $spread_limit} {
    puts "PASS stage_slack"
} else {
    puts [format "FAIL stage_slack: the worst setup slacks of the stages span %.1f ps, the limit is %.0f ps" $spread $spread_limit]
    exit 1
}
