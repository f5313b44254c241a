set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CLUSTER CONTENTS
# Each cluster can build four register bits with a load enable (the flops behind their own
# clock gate, whose enable an ECO connects), a 2:1 select, a small comparator or counter, and a
# buffer for a hold or slew fix. Inputs are tied, the NAND gates' high and all others low.
set spare_kinds {
    gate  ICGx2_ASAP7_75t_R   1
    flop  SDFHx1_ASAP7_75t_R  4
    ao22  AO22x1_ASAP7_75t_R  2
    ao21  AO21x1_ASAP7_75t_R  4
    nand  NAND2x1_ASAP7_75t_R 2
    nor   NOR2x1_ASAP7_75t_R  2
    xor   XOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   2
    buf   BUFx4_ASAP7_75t_R   1
}
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]

# CLUSTER SITES
# The rows fall into groups of one width: the band between the macro rows, the strip above the
# north macros and the channel between them. Each group is cut into tiles of at most 37 um on a
# side and gets a cluster at each tile's centre, so no row lies more than 26 um from one.
set spare_pitch 37.0
set groups [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend groups "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
}
set sites {}
dict for {extent spans} $groups {
    lassign $extent x_min x_max
    set spans [lsort -integer -index 0 $spans]
    set run [list [lindex $spans 0]]
    foreach span [lrange $spans 1 end] {
        if {[lindex $span 0] == [lindex $run end 1]} {
            lappend run $span
            continue
        }
        lappend sites [list $x_min $x_max [lindex $run 0 0] [lindex $run end 1]]
        set run [list $span]
    }
    lappend sites [list $x_min $x_max [lindex $run 0 0] [lindex $run end 1]]
}
set targets {}
foreach area [lsort -real -index 2 [lsort -real -index 0 $sites]] {
    lassign $area x_min x_max y_min y_max
    set width [expr {($x_max - $x_min) / double($dbu)}]
    set height [expr {($y_max - $y_min) / double($dbu)}]
    set columns [expr {int(ceil($width / $spare_pitch))}]
    set tile_rows [expr {int(ceil($height / $spare_pitch))}]
    for {set row 0} {$row < $tile_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend targets [list [expr {$x_min + ($column + 0.5) * ($x_max - $x_min) / $columns}] \
                [expr {$y_min + ($row + 0.5) * ($y_max - $y_min) / $tile_rows}]]
        }
    }
}

# THE BAND
# Only clusters in the band between the macro rows get the clock gate and flops. A clocked
# spare in the strip above the north macros or in a channel pulled core tree wires across the
# north row (up to 102 um) and made release 1.1's tree 74.5 ps wide, and the channels' own
# registers run on the fabric clock. Elsewhere a cluster holds combinational spares and ties.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set band_low ""
set band_high ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $die_middle} {
        if {$band_low eq "" || [$box yMax] > $band_low} {
            set band_low [$box yMax]
        }
    } elseif {$band_high eq "" || [$box yMin] < $band_high} {
        set band_high [$box yMin]
    }
}
if {$band_low eq "" || $band_high eq ""} {
    error "spare cells: no macro row south or north of the die's middle"
}
set clocked_kinds {gate flop}

# CLUSTERS
# The clock gate takes the core clock, the spare reset and scan_en, so the flops shift with
# their chains and hold in function mode. The cells start in two rows at the site, and detailed placement
# legalizes them with the rest.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spare cells: no net on clk or scan_en"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SPARE RESET
# Every clock gate of the block passes the clock while its domain is in reset, so that gated
# registers take their reset. The spare gates are of that kind with the functional enable tied
# off: their enable is the core reset alone, sync_stage[1] and not test_mode, as the
# synchronizer gives it, so the spare flops clear in reset and hold in function mode.
set sync_flop ""
foreach inst [$block getInsts] {
    if {[regexp {^u_core_reset\.sync_stage\[1\]} [string map {\\ {}} [$inst getName]]]} {
        set sync_flop $inst
    }
}
set test_mode [[$block findBTerm test_mode] getNet]
if {$sync_flop eq "" || $test_mode eq "NULL"} {
    error "spare cells: no core reset synchronizer or no test_mode net"
}
set reset_gate [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t_R] spare_reset_gate]
[$reset_gate findITerm A] connect [[$sync_flop findITerm QN] getNet]
[$reset_gate findITerm B] connect $test_mode
set spare_reset [odb::dbNet_create $block spare_reset]
[$reset_gate findITerm Y] connect $spare_reset
lassign [$sync_flop getLocation] sync_x sync_y
$reset_gate setLocation $sync_x $sync_y
$reset_gate setPlacementStatus PLACED

# A cluster in the middle channel joins the through-bus group there, since the legalizer keeps
# every other cell out of the group's region.
proc ::group_at {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

set cluster 0
set created 0
foreach target $targets {
    lassign $target x y
    set prefix "spare_${cluster}"
    set low [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]
    set clocked [expr {$y > $band_low && $y < $band_high}]
    if {$clocked} {
        set gated [odb::dbNet_create $block "${prefix}_clock"]
    }
    set placed {}
    set group [::group_at $x $y]

    set tie [odb::dbInst_create $block $tie_low_master "${prefix}_tie_low"]
    [$tie findITerm L] connect $low
    lappend placed $tie 1
    set tie [odb::dbInst_create $block $tie_high_master "${prefix}_tie_high"]
    [$tie findITerm H] connect $high
    lappend placed $tie 1

    foreach {kind master_name count} $spare_kinds {
        if {!$clocked && $kind in $clocked_kinds} {
            continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no cell $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$count == 1 ? "${prefix}_$kind" : "${prefix}_${kind}_$index"}]
            set inst [odb::dbInst_create $block $master $name]
            switch $kind {
                gate {
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm ENA] connect $spare_reset
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm GCLK] connect $gated
                }
                flop {
                    [$inst findITerm CLK] connect $gated
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                }
                default {
                    set tie_net [expr {$kind eq "nand" ? $high : $low}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
            }
            lappend placed $inst [expr {$kind in {gate flop} ? 0 : 1}]
        }
    }

    # Clock gate and flops on the site's row, the rest on the row above, each row centred
    set widths [list 0 0]
    foreach {inst upper} $placed {
        lset widths $upper [expr {[lindex $widths $upper] + [[$inst getMaster] getWidth]}]
    }
    set offsets [lmap width $widths { expr {-$width / 2} }]
    foreach {inst upper} $placed {
        set offset [lindex $offsets $upper]
        $inst setLocation [expr {int($x + $offset)}] [expr {int($y + $upper * $row_height)}]
        $inst setPlacementStatus PLACED
        lset offsets $upper [expr {$offset + [[$inst getMaster] getWidth]}]
        if {$group ne ""} {
            $group addInst $inst
        }
        if {[$inst getName] ne "${prefix}_gate" && ![string match ${prefix}_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        incr created
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster
}
puts "spare cells: $created cells in $cluster clusters"
