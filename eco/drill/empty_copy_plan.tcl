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
# fifo_empty's QN through buffers alone moves to the copy. Pins that read fifo_empty in the entry
# decodes stay, since the copy equals the flag in every cycle.
set fifo_empty [::register u_stream_out.fifo_empty]
set gates {}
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
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            set source [[::driver [$iterm getNet]] getInst]
            if {$source ni $gates && ![regexp {\$_[A-Z_]+$} [$source getName]]
                    && ![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
                set decode_of([$source getName]) $source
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

# SPARE FLOP
# The nearest band cluster to the moved pins whose gate and flops are all free. Its gate's enable
# goes to the cluster's tie-high, so that the flop takes its D at every edge, as the copy does, and
# the three flops left load their tied-low D.
set sums [dict create]
set free_gates [dict create]
set flops [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(gate|flop|ao22|ao21|nand|nor|xor|inv|buf|tie_high|tie_low)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
        continue
    }
    dict lappend sums $cluster [::center $inst]
    switch $kind {
        gate {
            if {[[[$inst findITerm ENA] getNet] getName] eq "spare_reset"} {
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
    }
}

set x 0.0
set y 0.0
foreach iterm $moved {
    lassign [::center [$iterm getInst]] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
}
set x [expr {$x / [llength $moved]}]
set y [expr {$y / [llength $moved]}]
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
set flop [lindex [dict get $flops $cluster] 0]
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

set farthest 0.0
foreach iterm $moved {
    lassign [::center [$iterm getInst]] inst_x inst_y
    set farthest [expr {max($farthest, (abs($inst_x - $flop_x) + abs($inst_y - $flop_y)) / $dbu)}]
}
set copy_net [[$flop findITerm QN] getNet]
lassign [::center $gate] gate_x gate_y
set gate_reach 0.0
foreach other [dict get $flops $cluster] {
    lassign [::center $other] other_x other_y
    set gate_reach [expr {max($gate_reach, (abs($other_x - $gate_x) + abs($other_y - $gate_y)) / $dbu)}]
}

# WRITE
set out [open $::env(ECO_PLAN_OUT) w]
puts $out "# Written by eco/drill/empty_copy_plan.tcl from release 2.0's routed database for the"
puts $out "# empty copy drill, with the spares used and the connections made. Each line moves one pin"
puts $out "# onto a net. A used spare's distance is to the farthest cell that it drives or that"
puts $out "# drives it, in x plus y."
puts $out "#"
puts $out [format "# used %-20s %-5s %5.1f um  %s" [$gate getName] gate $gate_reach "enable tied high"]
puts $out [format "# used %-20s %-5s %5.1f um  %s" [$flop getName] flop [expr {max($farthest, $d_length)}] u_stream_out.tag_empty_copy]
puts $out [format "connect %-20s %-3s %s" [$gate getName] ENA [[dict get $ties $cluster] getName]]
puts $out [format "connect %-20s %-3s %s" [$flop getName] D [$d_net getName]]
foreach iterm $moved {
    puts $out [format "connect %-20s %-3s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$copy_net getName]]
}
close $out
puts [format "empty copy plan: cluster %s (%.1f um from the pins), D from %s (%.1f um), QN to %d pins within %.1f um" \
    $cluster $distance $d_register $d_length [llength $moved] $farthest]
