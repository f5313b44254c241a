set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 16
set max_ratio 1.10
set bin_height [expr {10 * $dbu}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set out_buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through clock gates,
# buffers and inverters.
proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    set driver [::driver_of $net]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [::clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set root [::clock_root [[$inst findITerm A] getNet]]
        }
    }
    set clock_roots($name) $root
    return $root
}

set domains [dict create clk {} fab_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [::clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root', which is neither clk nor fab_clk"
    }
    dict lappend domains $root $inst
}
set core_count [llength [dict get $domains clk]]
set fabric_count [llength [dict get $domains fab_clk]]
set total [expr {$core_count + $fabric_count}]

# ORDER BY CLOCK GATE AND LOCATION
# A link between flops under different clock gates needs hold buffers, because the two clock
# paths part near the root and the derate acts on all of both branches. Each domain is taken
# gate by gate, and each gate's flops are walked in rows of 10 um, west to east and back, so
# neighbours on a chain are neighbours on the die. The gates follow the same walk by the
# centres of their flops.
proc ::gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [::driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver getInst] getName]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc ::walk_key {x y bin_height} {
    set row [expr {int($y / $bin_height)}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

proc ::serpentine {insts bin_height} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [::gate_of $inst] $inst
    }
    set ordered_groups {}
    dict for {gate members} $groups {
        set keyed {}
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend keyed [concat [::walk_key $x $y $bin_height] [list [$inst getName] $inst]]
        }
        set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
        set keyed [lsort -integer -index 0 $keyed]
        set count [llength $members]
        lappend ordered_groups [concat [::walk_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $bin_height] \
            [list $gate [lmap entry $keyed { lindex $entry 3 }]]]
    }
    set ordered_groups [lsort -integer -index 1 [lsort -index 2 $ordered_groups]]
    set ordered_groups [lsort -integer -index 0 $ordered_groups]
    set order {}
    foreach group $ordered_groups {
        lappend order {*}[lindex $group 3]
    }
    return $order
}

proc ::split_even {insts parts} {
    set chains {}
    set count [llength $insts]
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($part + 1) * $count / $parts}]
        lappend chains [lrange $insts $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

set core_order [::serpentine [dict get $domains clk] $bin_height]
set fabric_order [::serpentine [dict get $domains fab_clk] $bin_height]

# CHAIN PLAN
# Chains stay inside one domain where some split of the sixteen keeps the lengths within 10%.
# Otherwise every chain gets an equal share and one chain joins the core's last flops to the
# fabric's first through a lockup latch.
set best {}
for {set fabric_chains 1} {$fabric_chains < $chain_count} {incr fabric_chains} {
    set core_chains [expr {$chain_count - $fabric_chains}]
    set longest [expr {max(ceil(double($core_count) / $core_chains), ceil(double($fabric_count) / $fabric_chains))}]
    set shortest [expr {min(floor(double($core_count) / $core_chains), floor(double($fabric_count) / $fabric_chains))}]
    set ratio [expr {$longest / max($shortest, 1.0)}]
    if {$best eq "" || $ratio < [lindex $best 1]} {
        set best [list $fabric_chains $ratio]
    }
}
lassign $best fabric_chains ratio
set mixed -1
if {$ratio <= $max_ratio} {
    set core_chains [expr {$chain_count - $fabric_chains}]
    set chains [concat [::split_even $core_order $core_chains] [::split_even $fabric_order $fabric_chains]]
} else {
    set share [expr {double($total) / $chain_count}]
    set fabric_chains [expr {int(floor($fabric_count / $share))}]
    set core_chains [expr {$chain_count - $fabric_chains - 1}]
    set fabric_whole [expr {int(round($fabric_chains * $share))}]
    set fabric_rest [lrange $fabric_order 0 [expr {$fabric_count - $fabric_whole - 1}]]
    set core_whole [expr {int(round($core_chains * $share))}]
    set chains [concat [::split_even [lrange $core_order 0 [expr {$core_whole - 1}]] $core_chains] \
        [list [concat [lrange $core_order $core_whole end] $fabric_rest]] \
        [::split_even [lrange $fabric_order [llength $fabric_rest] end] $fabric_chains]]
    set mixed $core_chains
}

# CHAIN ENDS
# The scan outputs' pins lie under the south macros and their channels, 86 um below the band.
# Each chain ends at the flop of its own clock nearest the band's bottom row above its pin, so
# that the output's wire runs straight down from the band's edge, where a strong buffer drives
# it. A chain's first flop is never taken, and no flop moves. The two chains that end on the
# fabric clock (scan_out[14] and [15], by the constraints) end in the middle channels, since no
# fabric flop stands in the band, and their outputs have the fabric clock's longer period.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < $die_middle} {
        set top [[$inst getBBox] yMax]
        if {$south_top eq "" || $top > $south_top} {
            set south_top $top
        }
    }
}
set band_bottom ""
foreach row [$block getRows] {
    set low [[$row getBBox] yMin]
    if {$south_top ne "" && $low >= $south_top && ($band_bottom eq "" || $low < $band_bottom)} {
        set band_bottom $low
    }
}
if {$band_bottom eq ""} {
    error "scan stitch: no row above the south macros"
}
set end_points {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set root [::clock_root [[[lindex [lindex $chains $chain] end] findITerm CLK] getNet]]
    set best ""
    for {set other 0} {$other < $chain_count} {incr other} {
        set members [lindex $chains $other]
        for {set index 1} {$index < [llength $members]} {incr index} {
            set flop [lindex $members $index]
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $band_bottom)}]
            if {($best eq "" || $distance < [lindex $best 0]) && [::clock_root [[$flop findITerm CLK] getNet]] eq $root} {
                set best [list $distance $other $index]
            }
        }
    }
    if {$best eq ""} {
        error "scan stitch: no flop of $root can end chain $chain"
    }
    lassign $best distance other index
    set members [lindex $chains $other]
    set flop [lindex $members $index]
    lset chains $other [lreplace $members $index $index]
    lset chains $chain [concat [lindex $chains $chain] [list $flop]]
    lappend end_points [list $chain $pin_x [expr {$distance / double($dbu)}]]
}
foreach entry $end_points {
    lassign $entry chain pin_x distance
    puts [format "scan stitch: chain %d ends %.1f um from the band's bottom row above its pin" $chain $distance]
}

# STITCH
# SDFH has only QN, so each link inverts the shifted data.
proc ::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return [$bterm getNet]
}

proc ::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc ::place_near {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A port's own buffer stands at the port and stays as it is, so the wire to the chain's end
# is left to the repair steps.
proc ::place_at_port {inst port} {
    set box [$port getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    lappend lengths [llength $flops]

    # Scan in: after the port buffer. The flow buffers no port without loads, so an unread
    # scan input gets its buffer here.
    set in_net [::port_net "scan_in\[$chain\]"]
    set port_buffer ""
    foreach iterm [$in_net getITerms] {
        set load [$iterm getInst]
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
            set port_buffer $load
            set in_net [[$load findITerm Y] getNet]
        }
    }
    if {$port_buffer eq ""} {
        set port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$port_buffer findITerm A] connect $in_net
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        [$port_buffer findITerm Y] connect $in_net
        ::place_at_port $port_buffer [$block findBTerm "scan_in\[$chain\]"]
    }
    set previous $in_net
    set previous_flop ""
    foreach flop $flops {
        if {$previous_flop ne "" && [::clock_root [[$previous_flop findITerm CLK] getNet]] ne [::clock_root [[$flop findITerm CLK] getNet]]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            ::place_near $latch $previous_flop
        }
        [$flop findITerm SI] connect $previous
        set previous [::output_net $flop QN]
        set previous_flop $flop
    }

    # Scan out: the constant that the RTL drives gives way to the last flop. Synthesis may
    # share one tie cell among the port buffers of all scan outputs, or among the ports.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [::driver_of $out_net]
    if {$driver eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    # Take over the port buffer only when the port is its sole load. Synthesis can join a
    # constant register input to the scan output's net, and that input must keep the constant.
    if {[regexp {^BUF} [$master getName]] && [llength [$out_net getBTerms]] == 1
            && [llength [$out_net getITerms]] == 1} {
        set buffer [$driver getInst]
        set source [::driver_of [[$buffer findITerm A] getNet]]
        [$buffer findITerm A] disconnect
    } else {
        set source $driver
        set own_net [odb::dbNet_create $block "scan_out_$chain"]
        $out_port connect $own_net

        # The old net keeps its constant for the register inputs on it, under a name that is
        # no longer the port's, so no reader of the layout joins it to the port again.
        $out_net rename "scan_out_${chain}_constant"
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $own_net
    }
    if {$source eq "NULL" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
        set found [expr {$source eq "NULL" ? "nothing" : "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"}]
        error "scan stitch: scan_out\[$chain\] is driven by $found, not by a tie cell"
    }
    [$buffer findITerm A] connect $previous
    $buffer swapMaster $out_buffer_master
    set box [$out_port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $band_bottom
    $buffer setPlacementStatus PLACED
}

# Tie cells that no scan output reads any more
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# REPORT
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "flops: $core_count on clk, $fabric_count on fab_clk"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set first [::clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
    set last [::clock_root [[[lindex $flops end] findITerm CLK] getNet]]
    puts $report [format "chain %2d  %5d flops  %s to %s%s" $chain [llength $flops] $first $last \
        [expr {$chain == $mixed ? "  through scan_lockup_$chain" : ""}]]
}
puts $report [format "lengths %d to %d, ratio %.3f" $shortest $longest [expr {double($longest) / $shortest}]]
close $report
if {$longest > $max_ratio * $shortest} {
    error "scan stitch: chain lengths $shortest to $longest are not within 10%"
}
puts [format "scan stitch: %d chains of %d to %d flops%s" $chain_count $shortest $longest \
    [expr {$mixed >= 0 ? ", chain $mixed joins the domains through a lockup latch" : ", each in one domain"}]]
