# PORT GROUPS
# Each group lists the inputs that its paths start from and the outputs that they end at.
set port_groups {
    stream_in  {{s_axis_tdata[*] s_axis_tvalid s_axis_tlast} {s_axis_tready}}
    stream_out {{m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}}
    bus_in     {{point_in_data[*] point_in_valid} {}}
    bus_out    {{} {point_out_data[*] point_out_valid}}
}

# Worst slack of a group's paths at one check, with the port where it lies
proc worst_port_path {inputs outputs check} {
    set worst {}
    foreach {option names} [list -from $inputs -to $outputs] {
        if {$names eq ""} {
            continue
        }
        foreach path [find_timing_paths $option [get_ports $names] -path_delay $check -group_path_count 1] {
            set slack [get_property $path slack]
            set port [expr {$option eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $port]]
            }
        }
    }
    return $worst
}

# One line a group and check: the group, setup or hold, the worst slack and its port
proc write_port_report {filename} {
    global port_groups
    set report [open $filename w]
    foreach {group ports} $port_groups {
        foreach {check name} {max setup min hold} {
            set worst [worst_port_path {*}$ports $check]
            if {$worst eq ""} {
                puts $report "$group $name none"
            } else {
                puts $report [format "%s %s %.2f %s" $group $name {*}$worst]
            }
        }
    }
    close $report
}
