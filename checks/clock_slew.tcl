source [file join [file dirname [info script]] layout.tcl]

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]

# CLOCK TREE PINS
# Every pin on the nets from the clock ports through buffers, inverters, gates and muxes
# to the register clock pins. The walk passes only the cells of the tree; any other cell that
# a clock net reaches, other than at a register, latch or macro clock pin, stops the check.
set tree_cells {^(BUF|HB|INV|CKINV|ICG|CKMUX|MUX)}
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
set kinds [dict create]
set strays {}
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
            dict set kinds [get_full_name $pin] tree
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp $tree_cells $master]} {
            dict set kinds [get_full_name $pin] tree
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend pending $next
                }
            }
        } elseif {[get_property $pin is_register_clock]} {
            dict set kinds [get_full_name $pin] sink
        } else {
            lappend strays "[get_full_name $pin] ($master)"
        }
    }
}
if {[llength $pins] == 0} {
    error "clock slew: no clock tree pins found"
}
if {[llength $strays] > 0} {
    error "clock slew: [llength $strays] pins on the clock nets are neither tree cells nor clock pins, such as [lrange $strays 0 4]"
}

# Every clock pin of a register, latch or macro must be on the walk
set clock_pins [all_registers -clock_pins]
set missed {}
foreach pin $clock_pins {
    if {![dict exists $kinds [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}
puts [format "CLOCK_PINS mode %s corner %s registers %d reached %d" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) \
    [llength $clock_pins] [expr {[llength $clock_pins] - [llength $missed]}]]
if {[llength $missed] > 0} {
    error "clock slew: the walk from the clock ports misses [llength $missed] register clock pins, such as [lrange $missed 0 4]"
}

# Sinks are the clock pins of registers, latches and macros. Every other pin is part of the
# tree, and is held only to a clock-path limit of the constraints, where they set one. A pin
# without a positive slew was not timed, so it stops the check.
set sink_limit $::env(CLOCK_PIN_LIMIT)
set tree_limit $::env(CLOCK_TREE_LIMIT)
set figures [dict create sink {0 0.0 "" 0} tree {0 0.0 "" 0}]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
        error "clock slew: no slew at [get_full_name $pin] ('$slew')"
    }
    set kind [dict get $kinds [get_full_name $pin]]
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
