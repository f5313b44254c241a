# PORT GROUPS
# Each group lists the inputs that its paths start from and the outputs that they end at.
set port_groups {
    stream_in  {{s_axis_tdata[*] s_axis_tvalid s_axis_tlast} {s_axis_tready}}
    stream_out {{m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}}
    bus_in     {{point_in_data[*] point_in_valid} {}}
    bus_out    {{} {point_out_data[*] point_out_valid}}
    scan       {{scan_in[*]} {scan_out[*]}}
    reset      {{rst_n fab_rst_n} {}}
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

# One line a port and check: the port, setup or hold, and the worst slack of the paths that
# start at an input or end at an output
proc write_port_detail {filename} {
    global port_groups
    set report [open $filename w]
    set count 0
    foreach {group ports} $port_groups {
        foreach {option names} [list -from [lindex $ports 0] -to [lindex $ports 1]] {
            if {$names eq ""} {
                continue
            }
            foreach port [get_ports $names] {
                foreach {check name} {max setup min hold} {
                    set paths [find_timing_paths $option $port -path_delay $check -group_path_count 1]
                    if {[llength $paths] == 0} {
                        puts $report [format "%s %s %s none" $group [get_full_name $port] $name]
                    } else {
                        puts $report [format "%s %s %s %.3f" $group [get_full_name $port] $name \
                            [get_property [lindex $paths 0] slack]]
                    }
                    incr count
                }
            }
        }
    }
    close $report
    if {$count == 0} {
        error "port detail: no port found"
    }
}
