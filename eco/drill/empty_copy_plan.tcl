read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS AND NETS BY RTL NAME
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z_]+$} [string map {\\ {}} [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}
set next_words [dict create]
foreach net [$block getNets] {
    if {[regexp {^u_stream_out\.next_word\[(\d+)\]$} [string map {\\ {}} [$net getName]] -> bit]} {
        dict set next_words $bit $net
    }
}

proc ::register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "empty copy plan: no register $name"
    }
    return [dict get $registers $name]
}

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "empty copy plan: [$net getName] has no driver"
}

proc ::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The register behind a net through buffers alone, or ""
proc ::buffered_source {net} {
    while {1} {
        set inst [[::driver $net] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [expr {[regexp {\$_[A-Z_]+$} [$inst getName]] ? $inst : ""}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# TAG BIT GATES
# Bits 23:16 of the word that the stream out loads (u_stream_out.next_word) are inverters after
# OR-AND gates, and the status tag select in front of them is decoded from the status code and
# the FIFO's empty flag. Every input pin of those gates and of the select's decode that reads
# fifo_empty's QN through buffers alone moves to the copy.
set fifo_empty [::register u_stream_out.fifo_empty]
set gates {}
set cones [dict create]
for {set bit 16} {$bit < 24} {incr bit} {
    if {![dict exists $next_words $bit]} {
        error "empty copy plan: no net u_stream_out.next_word\[$bit\]"
    }
    set inverter [[::driver [dict get $next_words $bit]] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "empty copy plan: next_word\[$bit\] comes from a [[$inverter getMaster] getName], not an inverter"
    }
    set gate [[::driver [[$inverter findITerm A] getNet]] getInst]
    lappend gates $gate
    dict set cones $bit [list $gate]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            set source [[::driver [$iterm getNet]] getInst]
            if {$source ni $gates && ![regexp {\$_[A-Z_]+$} [$source getName]]
                    && ![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
                set decode_of([$source getName]) $source
            }
            # The OR-AND gate of the first entries, with no other load, is part of the bit
            if {[regexp {^(OA|AO)} [[$source getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 2} {
                dict lappend cones $bit $source
            }
        }
    }
}

# The select's decode is the one gate that feeds the eight tag gates and nothing else
set decodes {}
foreach name [array names decode_of] {
    set inst $decode_of($name)
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set fed [lsort -unique [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]]
    if {[llength $fed] == 8 && [llength [lmap gate $gates { expr {$gate in $fed ? $gate : [continue]} }]] == 8} {
        lappend decodes $inst
    }
}
if {[llength $decodes] != 1} {
    error "empty copy plan: [llength $decodes] gates feed the eight tag gates alone, expected one"
}
set decode [lindex $decodes 0]

set moved {}
foreach inst [concat $gates [list $decode]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [::buffered_source [$iterm getNet]] eq $fifo_empty} {
            lappend moved $iterm
        }
    }
}
if {[llength $moved] == 0} {
    error "empty copy plan: no pin of the tag gates or of [$decode getName] reads fifo_empty"
}
puts "empty copy plan: select decode [$decode getName], [llength $moved] pins read fifo_empty"

# ENTRY READ SELECTS
# The entry terms of the same gates read fifo_empty too, through the read decodes of the four
# entries (AND3 of two read pointer terms and fifo_empty's QN, inverted on the way to every bit).
# These pins must move to the copy as well. Left on fifo_empty, bits 23:16 differ from the RTL in
# every state in which the copy and the flag differ, and the equivalence proof starts from any
# state, with no reset, so it found no relation between the registers.
proc ::behind {net} {
    set inverted 0
    while {1} {
        set inst [[::driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $inst $inverted]
        }
    }
}

proc ::reads_empty {inst} {
    global fifo_empty
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [::buffered_source [$iterm getNet]] eq $fifo_empty} {
            return $iterm
        }
    }
    return ""
}

set entry_pins [dict create]
set entry_decodes [dict create]
dict for {bit cone} $cones {
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || $iterm in $moved} {
                continue
            }
            lassign [::behind [$iterm getNet]] source inverted
            if {$source eq $decode || [regexp {\$_[A-Z_]+$} [$source getName]] || [::reads_empty $source] eq ""} {
                continue
            }
            if {![string match AND3* [[$source getMaster] getName]] || !$inverted} {
                error "empty copy plan: [$inst getName]/[[$iterm getMTerm] getName] reads fifo_empty through [$source getName], not an inverted AND3"
            }

            # The entry is that of the data register in the pin's own OR group
            set group [string index [[$iterm getMTerm] getName] 0]
            set entry ""
            foreach other [$inst getITerms] {
                set register [expr {[$other isInputSignal] ? [::buffered_source [$other getNet]] : ""}]
                if {[string index [[$other getMTerm] getName] 0] eq $group && $register ne ""
                        && [regexp {g_entry\[(\d+)\]\.data} [string map {\\ {}} [$register getName]] -> index]} {
                    set entry $index
                }
            }
            if {$entry eq ""} {
                error "empty copy plan: no entry data beside [$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {[dict exists $entry_decodes $entry] && [dict get $entry_decodes $entry] ne $source} {
                error "empty copy plan: entry $entry is read through two decodes"
            }
            dict set entry_decodes $entry $source
            dict lappend entry_pins $entry $iterm
        }
    }
}
if {[dict size $entry_decodes] != 4} {
    error "empty copy plan: [dict size $entry_decodes] entry read decodes found in the tag bits, expected four"
}
set entry_count 0
dict for {entry pins} $entry_pins {
    incr entry_count [llength $pins]
}
puts "empty copy plan: [dict size $entry_decodes] entry read decodes, $entry_count pins"

# Distance in x plus y from a cell to the farthest of the given cells
proc ::reach_of {inst others} {
    global dbu
    lassign [::center $inst] x y
    set farthest 0.0
    foreach other $others {
        lassign [::center $other] other_x other_y
        set farthest [expr {max($farthest, abs($other_x - $x) + abs($other_y - $y))}]
    }
    return [expr {$farthest / $dbu}]
}

# SPARE FLOP
# The nearest band cluster to the moved pins whose gate and flops are all free. Its gate's enable
# goes to the cluster's tie-high, so that the flop takes its D at every edge, as the copy does, and
# the three flops left load their tied-low D. A free gate's enable is the spare reset, which the
# flow's repair has buffered for all but one gate.
proc ::spare_reset_behind {net} {
    set inverted 0
    while {[$net getName] ne "spare_reset"} {
        set inst [[::driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {!$inverted}]
}

set sums [dict create]
set free_gates [dict create]
set flops [dict create]
set ties [dict create]
set lows [dict create]
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(gate|flop|ao22|ao21|nand|nor|xor|inv|buf|tie_high|tie_low)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
        continue
    }
    dict lappend sums $cluster [::center $inst]
    switch $kind {
        gate {
            if {[::spare_reset_behind [[$inst findITerm ENA] getNet]]} {
                dict set free_gates $cluster $inst
            }
        }
        flop {
            if {[[[$inst findITerm D] getNet] getName] eq "spare_${cluster}_low"} {
                dict lappend flops $cluster $inst
            }
        }
        tie_high {
            dict set ties $cluster [[$inst findITerm H] getNet]
        }
        tie_low {
            dict set lows $cluster [[$inst findITerm L] getNet]
        }
        ao21 - nand - inv {
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getNet] getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
                    set used 1
                }
            }
            if {!$used} {
                dict lappend free $cluster $kind $inst
            }
        }
    }
}

set copy_pins [concat $moved {*}[dict values $entry_pins]]
set x 0.0
set y 0.0
foreach iterm $copy_pins {
    lassign [::center [$iterm getInst]] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
}
set x [expr {$x / [llength $copy_pins]}]
set y [expr {$y / [llength $copy_pins]}]
set order {}
dict for {cluster points} $sums {
    if {![dict exists $free_gates $cluster] || ![dict exists $flops $cluster] || [llength [dict get $flops $cluster]] != 4} {
        continue
    }
    set center_x 0.0
    set center_y 0.0
    foreach point $points {
        set center_x [expr {$center_x + [lindex $point 0]}]
        set center_y [expr {$center_y + [lindex $point 1]}]
    }
    set center_x [expr {$center_x / [llength $points]}]
    set center_y [expr {$center_y / [llength $points]}]
    lappend order [list $cluster [expr {hypot($center_x - $x, $center_y - $y) / $dbu}]]
}
if {[llength $order] == 0} {
    error "empty copy plan: no cluster has a free gate and four free flops"
}
lassign [lindex [lsort -real -index 1 $order] 0] cluster distance
set gate [dict get $free_gates $cluster]

# The flop whose QN has the shortest reach to its scan load. The cluster's last flop in the chain
# drives the next cluster's scan input: as the copy, its QN carried 14.2 fF, and the path into
# out_word[23] missed setup by 27.6 ps in the flow's final report.
set flop ""
foreach candidate [dict get $flops $cluster] {
    set others {}
    foreach iterm [[[$candidate findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend others [$iterm getInst]
        }
    }
    set length [expr {[llength $others] ? [::reach_of $candidate $others] : 0.0}]
    if {$flop eq "" || $length < $flop_length} {
        set flop $candidate
        set flop_length $length
    }
}
lassign [::center $flop] flop_x flop_y

# D INPUT
# fifo_empty and its eight load-select copies (empty_copy) share the copy's next state, so the
# flop takes the D net of the one that stands nearest to it.
set best ""
foreach name [concat [list u_stream_out.fifo_empty] [lmap index {0 1 2 3 4 5 6 7} { set _ "u_stream_out.empty_copy\[$index\]" }]] {
    set inst [::register $name]
    lassign [::center $inst] inst_x inst_y
    set length [expr {(abs($inst_x - $flop_x) + abs($inst_y - $flop_y)) / $dbu}]
    if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $name $length [[$inst findITerm D] getNet]]
    }
}
lassign $best d_register d_length d_net

set copy_net [[$flop findITerm QN] getNet]
lassign [::center $gate] gate_x gate_y
set gate_reach 0.0
foreach other [dict get $flops $cluster] {
    lassign [::center $other] other_x other_y
    set gate_reach [expr {max($gate_reach, (abs($other_x - $gate_x) + abs($other_y - $gate_y)) / $dbu)}]
}
set flop_cluster $cluster

# ENTRY SELECT SPARES
# The complement of each entry's read select is "pointer not at the entry, or the copy set". The
# pointer part is a NAND2 of the decode's two pointer terms, and the OR with the copy an AO21 with
# one AND pin tied high, which drives the entry's pins of the eight bits. The copy reaches the four
# AO21s through one inverter. Each spare is the free one nearest to the cells that it connects.
# With NAND2s of the pointer AND and the copy's QN instead, and the flop in cluster 28, the QN net
# had 257 ps of slew at SS and that plan missed setup by 93.5 ps.
proc ::take_spare {anchors kind} {
    global free
    set x 0.0
    set y 0.0
    foreach inst $anchors {
        lassign [::center $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $anchors]}]
    set y [expr {$y / [llength $anchors]}]
    set best ""
    dict for {cluster cells} $free {
        foreach {cell_kind inst} $cells {
            if {$cell_kind ne $kind} {
                continue
            }
            lassign [::center $inst] inst_x inst_y
            set length [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best eq "" || $length < [lindex $best 1]} {
                set best [list $cluster $length $inst]
            }
        }
    }
    if {$best eq ""} {
        error "empty copy plan: no free $kind spare"
    }
    lassign $best cluster length inst
    set cells [dict get $free $cluster]
    set index [lsearch -exact $cells $inst]
    dict set free $cluster [lreplace $cells [expr {$index - 1}] $index]
    return [list $cluster $inst]
}

set used_lines {}
set lines {}
set copy_loads [lmap iterm $moved { $iterm getInst }]
lassign [::take_spare [list $flop] inv] inverter_cluster inverter
set copy_true eco_empty_copy
lappend lines [list $inverter A [$copy_net getName]]
lappend lines [list $inverter Y $copy_true]
lappend copy_loads $inverter
set or_gates {}

foreach entry [lsort -integer [dict keys $entry_decodes]] {
    set decode_gate [dict get $entry_decodes $entry]
    set empty_pin [::reads_empty $decode_gate]
    set pointer_nets {}
    foreach iterm [$decode_gate getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $empty_pin} {
            lappend pointer_nets [$iterm getNet]
        }
    }
    set loads [lsort -unique [lmap iterm [dict get $entry_pins $entry] { $iterm getInst }]]
    set pointer_drivers [lmap net $pointer_nets { [::driver $net] getInst }]

    lassign [::take_spare [concat $loads [list $inverter]] ao21] or_cluster or_gate
    lassign [::take_spare [concat $pointer_drivers [list $or_gate]] nand] nand_cluster nand_gate
    set pointer_net eco_entry${entry}_away
    set read_net eco_entry${entry}_read
    lappend lines [list $nand_gate A [[lindex $pointer_nets 0] getName]]
    lappend lines [list $nand_gate B [[lindex $pointer_nets 1] getName]]
    lappend lines [list $nand_gate Y $pointer_net]
    lappend lines [list $or_gate A1 $pointer_net]
    lappend lines [list $or_gate A2 [[dict get $ties $or_cluster] getName]]
    lappend lines [list $or_gate B $copy_true]
    lappend lines [list $or_gate Y $read_net]
    foreach iterm [dict get $entry_pins $entry] {
        lappend lines [list [$iterm getInst] [[$iterm getMTerm] getName] $read_net]
    }
    lappend or_gates $or_gate

    lappend used_lines [list $nand_gate nand [::reach_of $nand_gate [concat $pointer_drivers [list $or_gate]]] \
        "pointer not at entry $entry, as [$decode_gate getName]"]
    lappend used_lines [list $or_gate ao21 [::reach_of $or_gate [concat $loads [list $nand_gate $inverter]]] \
        "entry $entry not read, [llength [dict get $entry_pins $entry]] pins"]
}
set used_lines [linsert $used_lines 0 [list $inverter inv [::reach_of $inverter [concat [list $flop] $or_gates]] "the copy, to the four AO21s"]]
set farthest [::reach_of $flop $copy_loads]

# WRITE
set out [open $::env(ECO_PLAN_OUT) w]
puts $out "# Written by eco/drill/empty_copy_plan.tcl from release 2.0's routed database for the"
puts $out "# empty copy drill, with the spares used and the connections made. Each line moves one pin"
puts $out "# onto a net, and a net named eco_* is new. A used spare's distance is to the farthest cell"
puts $out "# that it drives or that drives it, in x plus y."
puts $out "#"
puts $out [format "# used %-20s %-5s %5.1f um  %s" [$gate getName] gate $gate_reach "enable tied high"]
puts $out [format "# used %-20s %-5s %5.1f um  %s" [$flop getName] flop [expr {max($farthest, $d_length)}] u_stream_out.tag_empty_copy]
foreach used $used_lines {
    lassign $used inst kind length note
    puts $out [format "# used %-20s %-5s %5.1f um  %s" [$inst getName] $kind $length $note]
}
puts $out [format "connect %-20s %-3s %s" [$gate getName] ENA [[dict get $ties $flop_cluster] getName]]
puts $out [format "connect %-20s %-3s %s" [$flop getName] D [$d_net getName]]
foreach iterm $moved {
    puts $out [format "connect %-20s %-3s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$copy_net getName]]
}
foreach line $lines {
    lassign $line inst pin net
    puts $out [format "connect %-20s %-3s %s" [$inst getName] $pin $net]
}
close $out
puts [format "empty copy plan: cluster %s (%.1f um from the pins), D from %s (%.1f um), QN to %d cells within %.1f um, %d spares and %d connections" \
    $flop_cluster $distance $d_register $d_length [llength $copy_loads] $farthest [expr {2 + [llength $used_lines]}] [expr {2 + [llength $moved] + [llength $lines]}]]
