source [file join [file dirname [info script]] layout.tcl]

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]

# CLOCK TREE PINS
# Every pin on the nets from the clock ports through buffers, inverters, gates and muxes
# to the register clock pins.
set limit $::env(CLOCK_LIMIT)
set visited [dict create]
set pending {}
foreach port {clk fab_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock slew: no net on port $port"
    }
    lappend pending [get_nets [[$bterm getNet] getName]]
}
set pins {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG|CKMUX|MUX)} $master]} {
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend pending $next
                }
            }
        }
    }
}
if {[llength $pins] == 0} {
    error "clock slew: no clock tree pins found"
}

set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "clock slew: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
puts [format "CLOCK_SLEW mode %s corner %s pins %d worst %.1f at %s limit %s over %d" $::env(CLOCK_MODE) \
    $::env(CLOCK_CORNER) [llength $pins] $worst $worst_pin $limit $over]
