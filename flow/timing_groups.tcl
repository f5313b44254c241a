source [file join $::env(PROJECT_ROOT) checks layout.tcl]

# TIMING AT ONE CORNER
# The slow corner unless LAYOUT_CORNER names another. Each group gives its worst setup and
# hold slack.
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

proc slack_text {slack} {
    if {$slack eq "" || $slack > 1e29} {
        return [format "%9s" -]
    }
    return [format "%9.1f" $slack]
}

proc report_group {kind name slack where count {hold ""} {hold_where ""}} {
    if {($slack eq "" || $slack > 1e29) && ($hold eq "" || $hold > 1e29)} {
        puts [format "%-9s %-40s %6d   unconstrained" $kind $name $count]
    } else {
        puts [format "%-9s %-40s %6d %s %s   %s   %s" $kind $name $count [slack_text $slack] [slack_text $hold] $where $hold_where]
    }
}

proc lower {current value} {
    if {$value eq "" || $value > 1e29} {
        return $current
    }
    if {$current eq "" || $value < $current} {
        return $value
    }
    return $current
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

puts "corner $corner"
puts [format "%-9s %-40s %6s %9s %9s   %s" group name points "setup ps" "hold ps" "worst setup and hold endpoints"]
set worst [dict create]
set where [dict create]
set hold_worst [dict create]
set hold_where [dict create]
set counts [dict create]
set others {}
foreach pin [all_registers -data_pins] {
    set cell [clean_name [get_cells -of_objects $pin]]
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set matched 0
    foreach {name pattern} $stages {
        if {[regexp $pattern $cell]} {
            set matched 1
            dict incr counts $name
            if {$slack ne "" && (![dict exists $worst $name] || $slack < [dict get $worst $name])} {
                dict set worst $name $slack
                dict set where $name $cell
            }
            if {$hold ne "" && $hold < 1e29 && (![dict exists $hold_worst $name] || $hold < [dict get $hold_worst $name])} {
                dict set hold_worst $name $hold
                dict set hold_where $name $cell
            }
            break
        }
    }
    if {!$matched && $slack ne "" && $slack < 1e29} {
        lappend others [list $slack $cell [get_property $pin lib_pin_name] $hold]
    }
}
foreach {name pattern} $stages {
    report_group stage $name [expr {[dict exists $worst $name] ? [dict get $worst $name] : ""}] \
        [expr {[dict exists $where $name] ? [dict get $where $name] : "-"}] \
        [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] \
        [expr {[dict exists $hold_worst $name] ? [dict get $hold_worst $name] : ""}] \
        [expr {[dict exists $hold_where $name] ? [dict get $hold_where $name] : "-"}]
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
    scan_in         {scan_in[*]}
    scan_out        {scan_out[*]}
}
foreach {name patterns} $port_groups {
    set ports [get_ports $patterns]
    set group_worst ""
    set group_where "-"
    set group_hold ""
    set group_hold_where "-"
    foreach port $ports {
        set slack [get_property $port slack_max]
        if {$slack ne "" && $slack < 1e29 && ($group_worst eq "" || $slack < $group_worst)} {
            set group_worst $slack
            set group_where [get_full_name $port]
        }
        set hold [get_property $port slack_min]
        if {$hold ne "" && $hold < 1e29 && ($group_hold eq "" || $hold < $group_hold)} {
            set group_hold $hold
            set group_hold_where [get_full_name $port]
        }
    }
    report_group port $name $group_worst $group_where [llength $ports] $group_hold $group_hold_where
}

# MACRO INPUT GROUPS
# The macros of one bank or table and one kind of input pin form a group.
set macro_worst [dict create]
set macro_where [dict create]
set macro_hold [dict create]
set macro_hold_where [dict create]
set macro_counts [dict create]
set macro_clocks {}
foreach macro [get_cells -hierarchical * -filter "ref_name == fakeram7_256x256"] {
    set instance [clean_name $macro]
    regsub {\.g_macro\[[0-9]+\]} $instance {} bank
    regsub {\.g_coset\[[0-9]+\]} $bank {.g_coset} bank
    regsub {\.u_sram.*$} $bank {} bank
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set base [get_property $pin lib_pin_name]
        regsub {\[.*$} $base {} base
        if {$base eq "clk"} {
            lappend macro_clocks $pin
            continue
        }
        set key "$bank $base"
        dict incr macro_counts $key
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e29 && (![dict exists $macro_worst $key] || $slack < [dict get $macro_worst $key])} {
            dict set macro_worst $key $slack
            dict set macro_where $key [clean_name $pin]
        }
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold < 1e29 && (![dict exists $macro_hold $key] || $hold < [dict get $macro_hold $key])} {
            dict set macro_hold $key $hold
            dict set macro_hold_where $key [clean_name $pin]
        }
    }
}
foreach key [lsort [dict keys $macro_counts]] {
    report_group macro $key [expr {[dict exists $macro_worst $key] ? [dict get $macro_worst $key] : ""}] \
        [expr {[dict exists $macro_where $key] ? [dict get $macro_where $key] : "-"}] [dict get $macro_counts $key] \
        [expr {[dict exists $macro_hold $key] ? [dict get $macro_hold $key] : ""}] \
        [expr {[dict exists $macro_hold_where $key] ? [dict get $macro_hold_where $key] : "-"}]
}

# CLOCK GATE ENABLES
set gate_groups {
    macro_gates     {u_cg_macro\.u_icg$}
    bus_stage1      {u_cg_stage1\.u_icg$}
    stream_input    {u_cg_input\.u_icg$}
    other_gates     {.}
}
set gate_worst [dict create]
set gate_where [dict create]
set gate_hold [dict create]
set gate_hold_where [dict create]
set gate_counts [dict create]
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
    set name [clean_name $gate]
    foreach {group pattern} $gate_groups {
        if {[regexp $pattern $name]} {
            break
        }
    }
    dict incr gate_counts $group
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e29 && (![dict exists $gate_worst $group] || $slack < [dict get $gate_worst $group])} {
        dict set gate_worst $group $slack
        dict set gate_where $group $name
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < 1e29 && (![dict exists $gate_hold $group] || $hold < [dict get $gate_hold $group])} {
        dict set gate_hold $group $hold
        dict set gate_hold_where $group $name
    }
}
foreach {group pattern} $gate_groups {
    if {![dict exists $gate_counts $group]} {
        continue
    }
    report_group gate $group [expr {[dict exists $gate_worst $group] ? [dict get $gate_worst $group] : ""}] \
        [expr {[dict exists $gate_where $group] ? [dict get $gate_where $group] : "-"}] [dict get $gate_counts $group] \
        [expr {[dict exists $gate_hold $group] ? [dict get $gate_hold $group] : ""}] \
        [expr {[dict exists $gate_hold_where $group] ? [dict get $gate_hold_where $group] : "-"}]
}

# MACRO CLOCK PINS
# Late rising arrival and slew at each macro's clock pin, and the mean arrival of the registers
if {$stage ne "3_place"} {
    set register_arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend register_arrivals [get_property $pin arrival_max_rise]
        }
    }
    puts [format "clock     %-40s %6d %9.1f ps mean arrival" registers [llength $register_arrivals] \
        [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
    foreach pin $macro_clocks {
        puts [format "clock     %-40s %6d %9.1f ps arrival %6.1f ps slew" [clean_name [get_cells -of_objects $pin]] 1 \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
}

# OTHER REGISTERS
# The worst register banks outside the stages
set bank_worst [dict create]
set bank_where [dict create]
set bank_counts [dict create]
foreach entry $others {
    lassign $entry slack cell pin hold
    regsub -all {\[[0-9]+\]} $cell {[*]} bank
    dict incr bank_counts $bank
    if {![dict exists $bank_worst $bank] || $slack < [dict get $bank_worst $bank]} {
        dict set bank_worst $bank $slack
        dict set bank_where $bank "$cell/$pin"
    }
}
set all_hold ""
set all_hold_where "-"
foreach entry $others {
    lassign $entry slack cell pin hold
    if {$hold ne "" && $hold < 1e29 && ($all_hold eq "" || $hold < $all_hold)} {
        set all_hold $hold
        set all_hold_where "$cell/$pin"
    }
}
report_group register {all others, worst hold} "" "-" [llength $others] $all_hold $all_hold_where
set ranked [lsort -real -stride 2 -index 1 $bank_worst]
foreach {bank slack} [lrange $ranked 0 59] {
    report_group register $bank $slack [dict get $bank_where $bank] [dict get $bank_counts $bank]
}
