# THRESHOLD RECOVERY
# Setup repair after the tree and after routing takes SLVT cells wherever a path misses its
# margin, and goes on spending them once setup is met. The first layout with the macro gates
# came out with 32.8% SLVT cells (release 2.0: 28.4%), and one with 30 ps of setup to spare with
# 55.2%, against the 32% of the specification. On the repaired, routed block, each SLVT logic cell
# whose outputs keep at least 30 ps of setup slack takes the LVT cell of the same function, most
# slack first, in rounds of 400. A round that leaves the worst setup slack under 10 ps, or under
# the slack before it, is taken back and ends the recovery. LVT and SLVT cells of one function
# share their layout, so no wire changes. Clock tree cells, clock gates, held cells and spares
# keep their cells.
set db [ord::get_db]
set block [ord::get_db_block]
set least_slack 30.0
set margin 10.0
set round_size 400
set share_goal 0.300

proc ::slvt_share {block} {
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            continue
        }
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $logic}]
}

proc ::output_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set start_share [::slvt_share $block]
set start_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set floor [expr {min($margin, $start_slack)}]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master_name] || [$inst isDoNotTouch] || [$inst isFixed]} {
        continue
    }
    if {[regexp {^(ICG|TIE|DFF|SDF|DLL)} $master_name] || [regexp {^(clkbuf_|clock_split|spare_|macro_clock)} $name]} {
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        continue
    }
    set twin [$db findMaster [string range $master_name 0 end-2]L]
    if {$twin eq "NULL"} {
        continue
    }
    set slack [::output_slack $inst]
    if {$slack ne "" && $slack >= $least_slack} {
        lappend candidates [list $slack $name $master_name]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts [format "threshold recovery: %d SLVT cells with %.0f ps of setup slack or more, SLVT share %.2f%%, worst setup %.1f ps" \
    [llength $candidates] $least_slack [expr {100 * $start_share}] $start_slack]

set swapped 0
set rounds 0
for {set first 0} {$first < [llength $candidates]} {incr first $round_size} {
    if {[::slvt_share $block] <= $share_goal} {
        break
    }
    set round {}
    foreach entry [lrange $candidates $first [expr {$first + $round_size - 1}]] {
        lassign $entry slack name master_name
        set inst [$block findInst $name]
        set slack [::output_slack $inst]
        if {$slack eq "" || $slack < $least_slack} {
            continue
        }
        $inst swapMaster [$db findMaster [string range $master_name 0 end-2]L]
        lappend round [list $inst $master_name]
    }
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    incr rounds
    if {$slack < $floor} {
        foreach entry $round {
            lassign $entry inst master_name
            $inst swapMaster [$db findMaster $master_name]
        }
        puts [format "threshold recovery: round %d taken back, worst setup %.1f ps" $rounds $slack]
        break
    }
    incr swapped [llength $round]
}
set end_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "threshold recovery: %d cells to LVT in %d rounds, SLVT share %.2f%% to %.2f%%, worst setup %.1f ps to %.1f ps" \
    $swapped $rounds [expr {100 * $start_share}] [expr {100 * [::slvt_share $block]}] $start_slack $end_slack]
