source [file join $::env(PROJECT_ROOT) checks layout.tcl]

# TIMING AT THE SLOW CORNER
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
source [file join $::env(PROJECT_ROOT) checks parasitics.tcl]

proc clean_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc report_group {kind name slack where count} {
    if {$slack eq "" || $slack > 1e29} {
        puts [format "%-9s %-40s %6d   unconstrained" $kind $name $count]
    } else {
        puts [format "%-9s %-40s %6d %9.1f   %s" $kind $name $count $slack $where]
    }
}

# ARITHMETIC STAGES
# Each stage is known by the registers that capture its result.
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

puts [format "%-9s %-40s %6s %9s   %s" group name points "slack ps" "worst endpoint"]
set worst [dict create]
set where [dict create]
set counts [dict create]
set others {}
foreach pin [all_registers -data_pins] {
    set cell [clean_name [get_cells -of_objects $pin]]
    set slack [get_property $pin slack_max]
    set matched 0
    foreach {name pattern} $stages {
        if {[regexp $pattern $cell]} {
            set matched 1
            dict incr counts $name
            if {$slack ne "" && (![dict exists $worst $name] || $slack < [dict get $worst $name])} {
                dict set worst $name $slack
                dict set where $name $cell
            }
            break
        }
    }
    if {!$matched && $slack ne "" && $slack < 1e29} {
        lappend others [list $slack $cell [get_property $pin lib_pin_name]]
    }
}
foreach {name pattern} $stages {
    report_group stage $name [expr {[dict exists $worst $name] ? [dict get $worst $name] : ""}] \
        [expr {[dict exists $where $name] ? [dict get $where $name] : "-"}] \
        [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
}

# PORT GROUPS
# The worst path through any port of the group, input or output.
set port_groups {
    stream_in_data  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    stream_in_ready {s_axis_tready}
    stream_out_data {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    stream_out_ready {m_axis_tready}
    bus_in          {point_in_data[*] point_in_valid}
    bus_out         {point_out_data[*] point_out_valid}
}
foreach {name patterns} $port_groups {
    set ports [get_ports $patterns]
    set group_worst ""
    set group_where "-"
    foreach port $ports {
        set slack [get_property $port slack_max]
        if {$slack ne "" && $slack < 1e29 && ($group_worst eq "" || $slack < $group_worst)} {
            set group_worst $slack
            set group_where [get_full_name $port]
        }
    }
    report_group port $name $group_worst $group_where [llength $ports]
}

# MACRO INPUT GROUPS
# The macros of one bank or table and one kind of input pin form a group.
set macro_worst [dict create]
set macro_where [dict create]
set macro_counts [dict create]
foreach macro [get_cells -hierarchical * -filter "ref_name == fakeram7_256x256"] {
    set instance [clean_name $macro]
    regsub {\.g_macro\[[0-9]+\]} $instance {} bank
    regsub {\.g_coset\[[0-9]+\]} $bank {.g_coset} bank
    regsub {\.u_sram.*$} $bank {} bank
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set base [get_property $pin lib_pin_name]
        regsub {\[.*$} $base {} base
        if {$base eq "clk"} {
            continue
        }
        set key "$bank $base"
        dict incr macro_counts $key
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e29 && (![dict exists $macro_worst $key] || $slack < [dict get $macro_worst $key])} {
            dict set macro_worst $key $slack
            dict set macro_where $key [clean_name $pin]
        }
    }
}
foreach key [lsort [dict keys $macro_counts]] {
    report_group macro $key [expr {[dict exists $macro_worst $key] ? [dict get $macro_worst $key] : ""}] \
        [expr {[dict exists $macro_where $key] ? [dict get $macro_where $key] : "-"}] [dict get $macro_counts $key]
}

# OTHER REGISTERS
# The worst register banks outside the stages
set bank_worst [dict create]
set bank_where [dict create]
set bank_counts [dict create]
foreach entry $others {
    lassign $entry slack cell pin
    regsub -all {\[[0-9]+\]} $cell {[*]} bank
    dict incr bank_counts $bank
    if {![dict exists $bank_worst $bank] || $slack < [dict get $bank_worst $bank]} {
        dict set bank_worst $bank $slack
        dict set bank_where $bank "$cell/$pin"
    }
}
set ranked [lsort -real -stride 2 -index 1 $bank_worst]
foreach {bank slack} [lrange $ranked 0 59] {
    report_group register $bank $slack [dict get $bank_where $bank] [dict get $bank_counts $bank]
}
