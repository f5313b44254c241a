read_db $::env(CONGESTION_LAYOUT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
}

# One row a gcell and layer: capacity, then usage of wires and blockages together.
proc read_grid {} {
    global block layers
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "congestion grid: the layout holds no gcell grid"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set rows {}
    foreach layer $layers {
        for {set x 0} {$x < [llength $xs]} {incr x} {
            for {set y 0} {$y < [llength $ys]} {incr y} {
                lappend rows [expr {round([$grid getCapacity $layer $x $y])}] [expr {round([$grid getUsage $layer $x $y])}]
            }
        }
    }
    return [list $xs $ys $rows]
}

# LAST GLOBAL ROUTE
lassign [read_grid] xs ys routed

# BLOCKAGES ALONE
# The saved usage counts blocked tracks as used (macro obstructions, power straps, pins and the
# layer adjustment). A second route that skips every net leaves only those, so that the picture
# can give the wires' share of the free tracks, as the router's congestion report does. The
# database is only read, never written.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0 -allow_congestion \
    -congestion_report_file [file rootname $::env(CONGESTION_GRID)]_blockages.rpt
lassign [read_grid] blocked_xs blocked_ys blocked
if {$blocked_xs ne $xs || $blocked_ys ne $ys} {
    error "congestion grid: the second route has another gcell grid"
}

# DATA
set out [open $::env(CONGESTION_GRID) w]
set die [$block getDieArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $xs"
puts $out "y $ys"
set wires 0
set index 0
foreach layer $layers {
    puts $out "layer [$layer getName] [$layer getDirection]"
    for {set x 0} {$x < [llength $xs]} {incr x} {
        for {set y 0} {$y < [llength $ys]} {incr y} {
            lassign [lrange $routed $index [expr {$index + 1}]] capacity usage
            set blockage [lindex $blocked [expr {$index + 1}]]
            puts $out "$capacity $usage $blockage"
            incr wires [expr {$usage - $blockage}]
            incr index 2
        }
    }
}
close $out
if {$wires <= 0} {
    error "congestion grid: the saved global route holds no wires"
}
puts "congestion grid: [llength $xs] by [llength $ys] gcells, [llength $layers] layers, $wires wire tracks"
