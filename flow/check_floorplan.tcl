set flow_dir [file dirname [info script]]
source [file join $flow_dir block_floorplan.tcl]

set failures 0
proc ::fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc ::um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

foreach name {CHECK_LAYOUT SYNTH_RESULTS} {
    if {![info exists ::env($name)]} {
        error "check: set $name"
    }
}
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]

# FLOW SETTINGS
# The settings that the flow reads, taken from its own file
set settings [dict create]
set stream [open [file join $flow_dir config.mk]]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $stream
foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $key] || [dict get $settings $key] ne $expected} {
        ::fail "flow setting $key is '[expr {[dict exists $settings $key] ? [dict get $settings $key] : {unset}}]', the target is $expected"
    }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um [list [::um [$core xMin]] [::um [$core yMin]] [::um [$core xMax]] [::um [$core yMax]]]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs(3 * [$die dx] - 4 * [$die dy]) > 4} {
    ::fail [format "die is %.3f x %.3f um, ratio %.5f, not 4:3 long west to east" [::um [$die dx]] [::um [$die dy]] $die_ratio]
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    ::fail "the core leaves the die"
}
set stream [open $::env(SYNTH_RESULTS)]
set synth_area ""
while {[gets $stream line] >= 0} {
    regexp {^area\s+([0-9.]+)} $line -> synth_area
}
close $stream
if {$synth_area eq ""} {
    error "check: no area line in $::env(SYNTH_RESULTS)"
}
set core_area [expr {[::um [$core dx]] * [::um [$core dy]]}]
set start_util [expr {100.0 * $synth_area / $core_area}]
if {abs($start_util - 62.0) > 1.5} {
    ::fail [format "starting utilization %.1f%% (synthesized %.0f um2 in %.0f um2), the target is 62%%" $start_util $synth_area $core_area]
}

# MACROS
set master [[ord::get_db] findMaster fakeram7_256x256]
set geometry [block_floorplan::derive $core_um [list [::um [$master getWidth]] [::um [$master getHeight]]]]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 20} {
    ::fail "[llength $macros] macros, the floorplan has 20 slots"
}
dict for {slot spec} [dict get $geometry macros] {
    set found [lmap inst $macros { expr {[regexp [dict get $spec pattern] [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        ::fail "slot $slot ([dict get $spec pattern]) holds [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    lassign [$inst getLocation] x y
    if {abs([::um $x] - [dict get $spec x]) > 0.0015 || abs([::um $y] - [dict get $spec y]) > 0.0015} {
        ::fail [format "%s at %.3f %.3f, its slot %s is at %.3f %.3f" [$inst getName] [::um $x] [::um $y] $slot [dict get $spec x] [dict get $spec y]]
    }
    if {[$inst getOrient] ne [dict get $spec orient]} {
        ::fail "[$inst getName] is turned [$inst getOrient], its slot wants [dict get $spec orient] (pin edge to the facing channel)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        ::fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        ::fail "[$inst getName] leaves the core"
    }
}
foreach channel [dict get $geometry channels] {
    lassign $channel kind left right
    set least [expr {$kind eq "middle" ? $block_floorplan::min_channel : $block_floorplan::min_facing}]
    if {$right - $left < $least - 1e-6} {
        ::fail [format "%s channel at %.2f um is %.2f um wide, the least is %.1f" $kind $left [expr {$right - $left}] $least]
    }
}

# KEEP-OUTS
# Each facing channel of each row is under a hard blockage and has no cell row.
set blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]
foreach side {south north} {
    lassign [dict get $geometry $side] low high
    foreach channel [dict get $geometry channels] {
        lassign $channel kind left right
        if {$kind ne "facing"} {
            continue
        }
        set covered 0
        foreach box $blockages {
            if {[::um [$box xMin]] <= $left + 0.001 && [::um [$box xMax]] >= $right - 0.001 \
                    && [::um [$box yMin]] <= $low + 0.001 && [::um [$box yMax]] >= $high - 0.1} {
                set covered 1
            }
        }
        if {!$covered} {
            ::fail [format "the facing channel at %.2f um of the %s row has no hard blockage" $left $side]
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[::um [$box xMin]] >= $left - 0.001 && [::um [$box xMax]] <= $right + 0.001 \
                    && [::um [$box yMin]] >= $low && [::um [$box yMax]] <= $high} {
                ::fail [format "cell row [$row getName] lies in the facing channel at %.2f um" $left]
                break
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set other [$macro getBBox]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            ::fail "[$inst getName] overlaps [$macro getName]"
        }
    }
}

# PINS
set order_file [file join $flow_dir pin_order.txt]
set stream [open $order_file]
set listed {}
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port span
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend listed [list $edge "$bus\[$bit\]" $span]
        }
    } else {
        lappend listed [list $edge $port $span]
    }
}
close $stream
set previous {}
set heights {}
foreach entry $listed {
    lassign $entry edge port span
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        ::fail "pin order names $port, which the design lacks"
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $on $edge]} {
        ::fail "$port is not on the $edge edge"
    }
    set along [expr {$edge in {north south} ? $x : -$y}]
    if {[dict exists $previous $edge] && $along <= [dict get $previous $edge]} {
        ::fail "$port is out of the order of $order_file on the $edge edge"
    }
    dict set previous $edge $along
    if {$span in {north south}} {
        lassign [dict get $geometry $span] low high
        if {[::um $y] < $low || [::um $y] > $high} {
            ::fail "$port lies beside no part of the $span row"
        }
    }
    if {[regexp {^point_(in|out)_(.*)$} $port -> way bit]} {
        dict set heights $bit $way $y
    }
}
dict for {bit ways} $heights {
    if {[dict size $ways] != 2 || [dict get $ways in] != [dict get $ways out]} {
        ::fail "through-bus $bit enters and leaves at different heights"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ni {M8 M9}} {
                    ::fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName], not on M8 or M9"
                }
            }
        }
    } elseif {[lsearch -index 1 -exact $listed [$bterm getName]] < 0} {
        ::fail "port [$bterm getName] is missing from $order_file"
    }
}

# ROUTING LAYERS
# Signal wires stay on M1 to M7, whatever stage the layout is at.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M8 M9 Pad}} {
            ::fail "signal net [$net getName] has wire on $layer"
            break
        }
    }
}

# THROUGH-BUS
# Both stages of each half sit in the middle channel of its row, so a hop over macros runs
# at most from an edge to that channel.
foreach inst [$block getInsts] {
    if {![regexp {u_point_pipe\.stage[12]_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
        continue
    }
    set side [expr {$bit < 256 ? "north" : "south"}]
    lassign [dict get $geometry $side] low high
    lassign [lsearch -inline -index 0 [dict get $geometry channels] middle] kind left right
    lassign [$inst getLocation] x y
    if {[::um $x] < $left || [::um $x] > $right || [::um $y] < $low || [::um $y] > $high} {
        ::fail "[$inst getName] is outside the middle channel of the $side row"
    }
}
lassign [lsearch -inline -index 0 [dict get $geometry channels] middle] kind left right
set hop [expr {max($left - [lindex $core_um 0], [lindex $core_um 2] - $right)}]
if {$hop > 180.0} {
    ::fail [format "the through-bus hop from an edge to the middle channel is %.1f um, over 180" $hop]
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops, and a lockup latch where the
# domain changes, to scan_out[i]. The clocks at its two ends are those of the constraints.
set core_ends {in {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} out {0 1 2 3 4 5 6 7 8 9 10 11 12 13}}
proc ::clock_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# The next element of a chain on a net, behind the buffers and inverters that repair added (clock
# inverters too: repair put one behind the lockup latch)
proc ::next_on_chain {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} {
                continue
            }
            if {[llength [$out getBTerms]]} {
                if {[string match scan_out* [[lindex [$out getBTerms] 0] getName]]} {
                    lappend found $iterm
                }
            } else {
                lappend found {*}[::next_on_chain $out]
            }
        }
    }
    return $found
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set ended ""
    while {$ended eq ""} {
        set next [::next_on_chain $net]
        if {[llength $next] != 1} {
            ::fail "chain $chain breaks after $length flops: [llength $next] scan inputs on net [$net getName]"
            break
        }
        set inst [[lindex $next 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set ended [[lindex [[[$inst findITerm Y] getNet] getBTerms] 0] getName]
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            ::fail "chain $chain loops back to [$inst getName]"
            break
        }
        dict set on_chain [$inst getName] $chain
        if {[string match SDFH* $master]} {
            incr length
            lappend clocks [::clock_of [$inst findITerm CLK]]
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    lappend lengths $length
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        ::fail "chain $chain ends at $ended"
    }
    set changes 0
    for {set index 1} {$index < [llength $clocks]} {incr index} {
        if {[lindex $clocks $index] ne [lindex $clocks $index-1]} {
            incr changes
        }
    }
    if {$changes > 1} {
        ::fail "chain $chain changes clock $changes times"
    }
    set expected_in [expr {$chain in [dict get $core_ends in] ? "clk" : "fab_clk"}]
    set expected_out [expr {$chain in [dict get $core_ends out] ? "clk" : "fab_clk"}]
    if {[llength $clocks] && ([lindex $clocks 0] ne $expected_in || [lindex $clocks end] ne $expected_out)} {
        ::fail "chain $chain runs from [lindex $clocks 0] to [lindex $clocks end]; the constraints time its ports on $expected_in and $expected_out"
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        ::fail "scan flop $name is on no chain"
    }
    if {[string match DFF* $master] && ![regexp {(^|\.)u_(core|fabric)_reset\.} $name]} {
        ::fail "$name ($master) is a flop without scan"
    }
    if {[regexp {(^|\.)u_(core|fabric)_reset\.} $name] && [dict exists $on_chain [$inst getName]]} {
        ::fail "synchronizer flop $name is on a chain"
    }
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > 1.10 * $shortest} {
        ::fail "chain lengths $shortest to $longest are not within 10%"
    }
} else {
    ::fail "a chain has no flops"
}

puts [format "check: die %.3f x %.3f um (%.5f), core %.2f x %.2f um, starting utilization %.1f%%, chains %s" \
    [::um [$die dx]] [::um [$die dy]] $die_ratio [::um [$core dx]] [::um [$core dy]] $start_util $lengths]
if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: pass"
