source [file join [file dirname [info script]] block_floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_um [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] die_llx die_lly die_urx die_ury

set master [[ord::get_db] findMaster fakeram7_256x256]
set macro_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set geometry [block_floorplan::derive $core_um $macro_size]

# PIN ORDER
set order_file [file join [file dirname [info script]] pin_order.txt]
set edges [dict create north {} south {} west {} east {}]
set spans [dict create]
set stream [open $order_file]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port span
    if {![dict exists $edges $edge]} {
        error "pin order: unknown edge '$edge' in '$line'"
    }
    if {$edge in {west east} && $span ni {north south band}} {
        error "pin order: a port on the $edge edge needs the span north, south or band in '$line'"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend edges $edge "$bus\[$bit\]"
            dict set spans "$bus\[$bit\]" $span
        }
    } else {
        dict lappend edges $edge $port
        dict set spans $port $span
    }
}
close $stream

set listed [concat {*}[dict values $edges]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $listed} {
        error "pin order: port [$bterm getName] is on no edge"
    }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    error "pin order: a port is listed twice"
}

# NORTH AND SOUTH
# Spread evenly over the core width on M5, so every stream bit drops straight to the band.
set track [set block_floorplan::track_pitch]
foreach {edge y} [list north $die_ury south $die_lly] {
    set ports [dict get $edges $edge]
    set step [expr {([lindex $core_um 2] - [lindex $core_um 0]) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set x [expr {[block_floorplan::snap [expr {[lindex $core_um 0] + ($index + 0.5) * $step}] $track] + 0.012}]
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# WEST AND EAST
# The through-bus crosses on M6 over both macro rows, so its pins share one pitch on both
# edges and bit i enters and leaves at the same height. The other ports of these edges sit on
# M4 near the top of the logic band.
set pitch 0.128
set band_high [dict get $geometry pin_band_top]
foreach {edge x} [list west $die_llx east $die_urx] {
    foreach span {north south band} {
        set ports [lmap port [dict get $edges $edge] { expr {[dict get $spans $port] eq $span ? $port : [continue]} }]
        if {$span eq "band"} {
            set index 0
            foreach port $ports {
                place_pin -pin_name $port -layer M4 -location [list $x [expr {$band_high - 4.0 - $index}]] -force_to_die_boundary
                incr index
            }
            continue
        }
        lassign [dict get $geometry [expr {$span eq "north" ? "pin_north" : $span}]] low high
        set top [expr {[block_floorplan::snap [expr {($high + $low + ([llength $ports] - 1) * $pitch) / 2.0}] 0.064] + 0.016}]
        if {$top - ([llength $ports] - 1) * $pitch < $low} {
            error "pins: [llength $ports] pins at $pitch um do not fit beside the $span row"
        }
        set index 0
        foreach port $ports {
            place_pin -pin_name $port -layer M6 -location [list $x [expr {$top - $index * $pitch}]] -force_to_die_boundary
            incr index
        }
    }
}

puts [format "pins: %d north, %d south, %d west, %d east; through-bus pitch %.3f um" \
    [llength [dict get $edges north]] [llength [dict get $edges south]] \
    [llength [dict get $edges west]] [llength [dict get $edges east]] $pitch]
