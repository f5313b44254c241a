source [file join [file dirname [info script]] block_floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set master [[lindex $macros 0] getMaster]
set macro_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set geometry [block_floorplan::derive $core_um $macro_size]

set placed 0
dict for {slot spec} [dict get $geometry macros] {
    set found {}
    foreach inst $macros {
        if {[regexp [dict get $spec pattern] [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro placement: [llength $found] macros match slot $slot ([dict get $spec pattern])"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list [dict get $spec x] [dict get $spec y]] \
        -orientation [dict get $spec orient] -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != [llength $macros]} {
    error "macro placement: $placed of [llength $macros] macros have a slot in the floorplan"
}

# KEEP-OUTS
# A facing channel carries the pin wires of two macros up to M5 and M6, so no cell sits there.
foreach side {south north} {
    lassign [dict get $geometry $side] low high
    foreach channel [dict get $geometry channels] {
        lassign $channel kind left right
        if {$kind eq "facing"} {
            odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
                [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
        }
    }
}

# THROUGH-BUS STAGES
# The bus crosses on M6 over both rows, the low half over the north row and the high half over
# the south row, so each row carries half of it beside the pin wires of its own macros. Both
# register stages of a half sit in the middle channel of its row, so no hop over macros is
# longer than five macros (166 um).
# The clock gates of both stages, one for each 32 bits, join the region of their bits.
set members 0
set gates 0
foreach {side first last} {north 0 255 south 256 511} {
    lassign [dict get $geometry $side] low high
    foreach channel [dict get $geometry channels] {
        lassign $channel kind left right
        if {$kind eq "middle"} {
            set box [list $left $low $right $high]
        }
    }
    set region [odb::dbRegion_create $block through_bus_$side]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region through_bus_$side]
    foreach inst [$block getInsts] {
        if {[regexp {u_point_pipe\.stage[12]_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]
            && $bit >= $first && $bit <= $last} {
            $group addInst $inst
            incr members
        } elseif {[regexp {u_point_pipe\.g_stage[12]\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> bit_group]
            && 32 * $bit_group >= $first && 32 * $bit_group <= $last} {
            $group addInst $inst
            incr gates
        }
    }
}
if {$members != 1024 || $gates != 32} {
    error "macro placement: $members through-bus flops and $gates clock gates found, expected 1024 and 32"
}

puts [format "macro placement: %d macros, facing channels %.2f um, middle channel %.2f um, band %.2f to %.2f um" \
    $placed [dict get $geometry facing] [dict get $geometry middle] {*}[dict get $geometry band]]
