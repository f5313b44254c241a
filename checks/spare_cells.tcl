source [file join [file dirname [info script]] layout.tcl]

# PLAN
# Cells of each kind in every cluster, the reach from any logic cell to a cluster's centre, and
# the least share of spares among the placed logic cells. Clusters in the band between the macro
# rows carry a clock gate and four flops, the others none. Every register of the stream units
# lies within stream_reach_um of a spare flop.
set cluster_kinds {gate 1 flop 4 ao22 2 ao21 4 nand 2 nor 2 xor 2 inv 2 buf 1 tie_high 1 tie_low 1}
set clocked_kinds {gate flop}
set reach_um 30.0
set stream_reach_um 60.0
set least_share_pct 1.0
set dbu [$block getDbUnitsPerMicron]
set failures {}

# The band: between the tops of the macros south of the die's middle and the bottoms of those
# north of it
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

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net behind repair buffers and inverter pairs: a port's name, the driving pin, or "inverted"
proc ::source_of {net} {
    set inversions 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inversions % 2 ? "inverted" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver [::driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc ::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# CLUSTERS
set clusters [dict create]
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[::physical_only $master] || [$master isBlock]} {
        continue
    }
    if {[regexp {^spare_(\d+)_(gate|flop|ao22|ao21|nand|nor|xor|inv|buf|tie_high|tie_low)(_\d+)?$} [$inst getName] -> cluster kind]} {
        dict lappend clusters $cluster [list $kind $inst]
        continue
    }
    lappend logic $inst
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
if {[dict size $clusters] == 0} {
    error "spare cells: no spare cell in $stage"
}

set centers {}
set used [dict create]
set left [dict create]
set spare_count 0
set spare_area 0.0
dict for {cluster members} $clusters {
    set counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set ties [dict create]
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        lassign [::center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[string match tie_* $kind]} {
            set pin [expr {$kind eq "tie_high" ? "H" : "L"}]
            dict set ties $kind [[$inst findITerm $pin] getNet]
        }
    }
    set count [llength $members]
    set center_y [expr {$sum_y / $count}]
    set clocked [expr {$center_y > $band_low && $center_y < $band_high}]
    foreach {kind planned} $cluster_kinds {
        if {!$clocked && $kind in $clocked_kinds} {
            set planned 0
        }
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $planned} {
            lappend failures "cluster $cluster ([expr {$clocked ? "in" : "outside"}] the band) has $found cells of kind $kind, the plan has $planned"
        }
    }
    lappend centers [list $cluster [expr {$sum_x / $count}] $center_y]
    set tie_nets [lmap kind {tie_high tie_low} { expr {[dict exists $ties $kind] ? [dict get $ties $kind] : "NULL"} }]

    # A spare is left while every input is on the cluster's ties, or for the clock gate's clock
    # and test enable and the flops' scan pins, on the clock tree and the chain. An ECO uses it
    # by connecting a functional input.
    foreach member $members {
        lassign $member kind inst
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        if {[string match tie_* $kind]} {
            continue
        }
        incr spare_count
        set is_used 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            if {[$iterm isInputSignal] && $net eq "NULL"} {
                lappend failures "[$inst getName]/$pin is not connected"
                continue
            }
            switch -glob -- $kind/$pin {
                gate/SE - flop/SE {
                    if {[::source_of $net] ne "scan_en"} {
                        lappend failures "[$inst getName]/$pin is on [$net getName], not on scan_en"
                    }
                }
                gate/CLK {
                    if {[::source_of $net] ne "clk"} {
                        lappend failures "[$inst getName]/CLK is on [$net getName], not on the tree of clk"
                    }
                }
                flop/CLK {
                    if {[::source_of $net] ne "spare_${cluster}_gate/GCLK"} {
                        lappend failures "[$inst getName]/CLK is not clocked by spare_${cluster}_gate"
                    }
                }
                flop/SI {
                    if {[::driver $net] eq "" && [llength [$net getBTerms]] == 0} {
                        lappend failures "[$inst getName]/SI is on no scan chain"
                    }
                }
                flop/QN {
                    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                        lappend failures "[$inst getName]/QN drives no scan link"
                    }
                }
                gate/ENA {
                    if {[::source_of $net] ne "spare_reset_gate/Y"} {
                        set is_used 1
                    }
                }
                gate/GCLK - flop/QN {
                }
                */Y {
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        set is_used 1
                    }
                }
                default {
                    if {[$iterm isInputSignal] && $net ni $tie_nets} {
                        set is_used 1
                    }
                }
            }
        }
        if {$is_used} {
            dict incr used $kind
        } else {
            dict incr left $kind
        }
    }
    if {"NULL" in $tie_nets} {
        lappend failures "cluster $cluster lacks a tie-high or tie-low cell"
    }
}

# REACH
# Every logic cell, the spares' own ties aside, within reach_um of some cluster's centre
set reach [expr {$reach_um * $dbu}]
set worst 0.0
set worst_cell ""
set beyond 0
foreach inst $logic {
    lassign [::center $inst] x y
    set nearest ""
    foreach center $centers {
        set distance [expr {hypot($x - [lindex $center 1], $y - [lindex $center 2])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    if {$nearest > $reach} {
        incr beyond
    }
}
if {$beyond > 0} {
    lappend failures [format "%d logic cells lie farther than %.0f um from every cluster, the farthest %s at %.1f um" \
        $beyond $reach_um $worst_cell [expr {$worst / $dbu}]]
}

# STREAM REGISTERS
# Every register of the stream units within stream_reach_um of a spare flop
set spare_flops {}
dict for {cluster members} $clusters {
    foreach member $members {
        lassign $member kind inst
        if {$kind eq "flop"} {
            lappend spare_flops [::center $inst]
        }
    }
}
set stream_registers 0
set stream_worst 0.0
set stream_worst_cell ""
foreach inst $logic {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_stream_(in|out)\.} $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr stream_registers
    lassign [::center $inst] x y
    set nearest ""
    foreach flop $spare_flops {
        set distance [expr {hypot($x - [lindex $flop 0], $y - [lindex $flop 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} {
        lappend failures "no spare flop in $stage"
        break
    }
    if {$nearest > $stream_worst} {
        set stream_worst $nearest
        set stream_worst_cell $name
    }
}
if {$stream_registers == 0} {
    lappend failures "no register of the stream units found in $stage"
}
if {$stream_worst > $stream_reach_um * $dbu} {
    lappend failures [format "stream register %s lies %.1f um from the nearest spare flop, the plan allows %.0f um" \
        $stream_worst_cell [expr {$stream_worst / $dbu}] $stream_reach_um]
}

# SHARE
set logic_count [llength $logic]
set share [expr {100.0 * $spare_count / $logic_count}]
if {$share < $least_share_pct} {
    lappend failures [format "spares are %.2f%% of the %d placed logic cells, the plan asks for %.0f%%" $share $logic_count $least_share_pct]
}

# REPORT
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
set square [expr {double($dbu) * $dbu}]
puts [format "clusters %d, spares %d (%.2f%% of %d placed logic cells), ties %d" [dict size $clusters] $spare_count \
    $share $logic_count [expr {2 * [dict size $clusters]}]]
puts [format "area: logic cells %.1f um2, spares and their ties %.1f um2; utilization with the macros %.2f%% without spares, %.2f%% with them" \
    [expr {$logic_area / $square}] [expr {$spare_area / $square}] [expr {100.0 * ($logic_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($logic_area + $spare_area + $macro_area) / $core_area}]]
puts [format "farthest logic cell from a cluster centre: %.1f um (%s)" [expr {$worst / $dbu}] $worst_cell]
foreach {kind count} $cluster_kinds {
    if {[string match tie_* $kind]} {
        continue
    }
    set used_count [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
    set left_count [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
    puts [format "kind %-5s used %3d left %3d" $kind $used_count $left_count]
}
puts [format "stream registers: %d, farthest from a spare flop %.1f um (%s)" $stream_registers \
    [expr {$stream_worst / $dbu}] $stream_worst_cell]
puts [format "FIGURE spare_cells %d" $spare_count]
puts [format "FIGURE spare_reach_um %.1f" [expr {$worst / $dbu}]]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL spare_cells: $failure"
    }
    if {[llength $failures] > 20} {
        puts "FAIL spare_cells: [expr {[llength $failures] - 20}] more"
    }
    exit 1
}
puts "PASS spare_cells"
