source [file join [file dirname [info script]] layout.tcl]

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]

# CLOCK TREE PINS
# Every pin on the nets from the clock ports through buffers, inverters, gates and muxes
# to the register clock pins.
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

# Sinks are the clock pins of registers, latches and macros. Every other pin is part of the
# tree, and is held only to a clock-path limit of the constraints, where they set one.
set sink_limit $::env(CLOCK_PIN_LIMIT)
set tree_limit $::env(CLOCK_TREE_LIMIT)
set figures [dict create sink {0 0.0 "" 0} tree {0 0.0 "" 0}]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "clock slew: no slew at [get_full_name $pin]"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[get_property $pin direction] eq "input" && ![regexp {^(BUF|HB|INV|CKINV|ICG|CKMUX|MUX)} $master] ? "sink" : "tree"}]
    set limit [expr {$kind eq "sink" ? $sink_limit : $tree_limit}]
    lassign [dict get $figures $kind] count worst where over
    incr count
    if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
    }
    if {$limit ne "none" && $slew > $limit} {
        incr over
        puts [format "CLOCK_SLEW_OVER %s %.1f %s" $kind $slew [get_full_name $pin]]
    }
    dict set figures $kind [list $count $worst $where $over]
}
foreach kind {sink tree} {
    lassign [dict get $figures $kind] count worst where over
    puts [format "CLOCK_SLEW mode %s corner %s %s pins %d worst %.1f at %s limit %s over %d" $::env(CLOCK_MODE) \
        $::env(CLOCK_CORNER) $kind $count $worst $where [expr {$kind eq "sink" ? $sink_limit : $tree_limit}] $over]
}
