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

proc ::qn {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "status tag plan: no register $name"
    }
    return [[[dict get $registers $name] findITerm QN] getNet]
}

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "status tag plan: [$net getName] has no driver"
}

proc ::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# OLD SELECT
# Bit 16 + i of the status word that the stream out loads (u_stream_out.next_word) is an inverter
# after an OR-AND gate. One OR group of that gate holds the QN of job_tag[i] and the complement of
# the REFUSED select on its three pins, the tag on two and the select on one or the other way
# round, as synthesis mapped the bit. The select must be the same net for all eight bits, and it
# is driven by the REFUSED decode, one of whose inputs is the stream out's FIFO-empty term. The
# new select's two parts take the select's pin and a second pin of the group, the select's own
# where it has two.
set select_pins {}
set second_pins {}
set select ""
for {set index 0} {$index < 8} {incr index} {
    set bit [expr {16 + $index}]
    if {![dict exists $next_words $bit]} {
        error "status tag plan: no net u_stream_out.next_word\[$bit\]"
    }
    set inverter [[::driver [dict get $next_words $bit]] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "status tag plan: next_word\[$bit\] comes from a [[$inverter getMaster] getName], not an inverter"
    }
    set gate [[::driver [[$inverter findITerm A] getNet]] getInst]
    set tag [::qn "u_stream_in.job_tag\[$index\]"]
    set groups [dict create]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [string index [[$iterm getMTerm] getName] 0] $iterm
        }
    }
    set found 0
    dict for {letter pins} $groups {
        set tag_pins [lmap iterm $pins { expr {[$iterm getNet] eq $tag ? $iterm : [continue]} }]
        set other_pins [lmap iterm $pins { expr {[$iterm getNet] ne $tag ? $iterm : [continue]} }]
        set other_nets [lsort -unique [lmap iterm $other_pins { $iterm getNet }]]
        if {[llength $pins] == 3 && [llength $tag_pins] >= 1 && [llength $other_nets] == 1} {
            set select_pin [lindex $other_pins 0]
            lappend select_pins $select_pin
            lappend second_pins [lindex [expr {[llength $other_pins] == 2 ? $other_pins : $tag_pins}] end]
            incr found
        }
    }
    if {$found != 1} {
        error "status tag plan: the gate of next_word\[$bit\] ([[$gate getMaster] getName]) has no OR group of job_tag\[$index\] and one other net on three pins"
    }
    if {$select ne "" && [$select_pin getNet] ne $select} {
        error "status tag plan: next_word\[$bit\] takes [[$select_pin getNet] getName] as select, bit 16 takes [$select getName]"
    }
    set select [$select_pin getNet]
}
foreach iterm [$select getITerms] {
    if {[$iterm isInputSignal] && $iterm ni [concat $select_pins $second_pins]} {
        error "status tag plan: the select [$select getName] has a load beyond the eight tag bits, [[$iterm getInst] getName]"
    }
}
set tag_gates [lmap pin $select_pins { $pin getInst }]

set decode [[::driver $select] getInst]
set empty_term ""
foreach iterm [$decode getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set net [$iterm getNet]
    set source [[::driver $net] getInst]
    set inverters 0
    while {[regexp {^(BUF|HB|INV)} [[$source getMaster] getName] -> kind]} {
        if {$kind eq "INV"} {
            incr inverters
        }
        set source [[::driver [[$source findITerm A] getNet]] getInst]
    }
    if {[string map {\\ {}} [$source getName]] eq "u_stream_out.fifo_empty\$_DFF_P_" && $inverters % 2 == 0} {
        set empty_term $net
    }
}
if {$empty_term eq ""} {
    error "status tag plan: the REFUSED decode [$decode getName] has no input from u_stream_out.fifo_empty"
}
puts "status tag plan: old select [$select getName] from [$decode getName] ([[$decode getMaster] getName]), FIFO-empty term [$empty_term getName]"

# SPARES
# Free spares by cluster, with each cluster's centre and tie-low net. A spare is free while its
# inputs are on its cluster's ties.
set free [dict create]
set sums [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(gate|flop|ao22|ao21|nand|nor|xor|inv|buf|tie_high|tie_low)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
        continue
    }
    dict lappend sums $cluster [::center $inst]
    switch $kind {
        tie_low {
            dict set ties $cluster [[$inst findITerm L] getNet]
        }
        tie_high {
        }
        default {
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                        && [[$iterm getNet] getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
                    set used 1
                }
            }
            if {$kind in {ao22 ao21 nand nor xor inv buf} && !$used} {
                dict lappend free $cluster $kind $inst
            }
        }
    }
}
set centers [dict create]
dict for {cluster points} $sums {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set centers $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set centers [dict create]
dict for {cluster points} $sums {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set centers $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The nearest cluster to the centre of the given cells that has the given cells free
proc ::cluster_near {anchors needed} {
    global centers free dbu
    set x 0.0
    set y 0.0
    foreach inst $anchors {
        lassign [::center $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $anchors]}]
    set y [expr {$y / [llength $anchors]}]
    set order {}
    dict for {cluster center} $centers {
        lappend order [list $cluster [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]]
    }
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry cluster distance
        set cells [expr {[dict exists $free $cluster] ? [dict get $free $cluster] : {}}]
        set enough 1
        foreach {kind count} $needed {
            if {[llength [lsearch -all -exact $cells $kind]] < $count} {
                set enough 0
            }
        }
        if {$enough} {
            puts [format "status tag plan: cluster %s, %.1f um from the centre of its anchors" $cluster [expr {$distance / $dbu}]]
            return $cluster
        }
    }
    error "status tag plan: no cluster has [join $needed { }] free"
}

# PLAN LINES
set lines {}
set used_by {}
set eco_drivers [dict create]

proc ::net_name {net} {
    return [expr {[string match eco_* $net] ? $net : [$net getName]}]
}

proc ::emit {inst pin net} {
    global lines
    lappend lines [format "connect %-20s %-2s %s" [$inst getName] $pin [::net_name $net]]
}

# Distance in x plus y from a spare to the farthest of the given cells
proc ::reach {inst others} {
    global dbu
    lassign [::center $inst] x y
    set farthest 0.0
    foreach other $others {
        lassign [::center $other] other_x other_y
        set farthest [expr {max($farthest, abs($other_x - $x) + abs($other_y - $y))}]
    }
    return [expr {$farthest / $dbu}]
}

proc ::place_gate {cluster kind pins output note} {
    global free used_by eco_drivers
    set cells [dict get $free $cluster]
    set index [lsearch -exact $cells $kind]
    set inst [lindex $cells [expr {$index + 1}]]
    dict set free $cluster [lreplace $cells $index [expr {$index + 1}]]
    dict set eco_drivers $output $inst
    set sources {}
    foreach {pin net} $pins {
        ::emit $inst $pin $net
        lappend sources [expr {[string match eco_* $net] ? [dict get $eco_drivers $net] : [[::driver $net] getInst]}]
    }
    ::emit $inst Y $output
    lappend used_by [format "%-20s %-5s %5.1f um  %s" [$inst getName] $kind [::reach $inst $sources] $note]
    return $inst
}

# NEW SELECT
# The select's complement is "cause not JOB, or code BAD_HEADER, or FIFO not empty", from the QN
# of each status bit (the bit's complement). Its two parts take two pins of each tag gate's OR
# group, the old select's and one of the tag bit's two, so that the gate itself takes their OR.
# Each part drives the eight pins unbuffered: as one net behind an OR gate and a buffer, the
# select was seven gates deep, and the path from status_cause[1] to out_word[22] missed setup by
# 20.6 ps at SS in the flow's final report. The code part takes its ANDs from AO21 cells, so that
# both parts fit the NAND2 pair of the one cluster nearest the registers and the tag gates.
set code [lmap index {0 1 2 3} { ::qn "u_stream_in.status_code\[$index\]" }]
set cause [lmap index {0 1 2 3} { ::qn "u_stream_in.status_cause\[$index\]" }]
set cause_registers [lmap index {0 1 2 3} { dict get $registers "u_stream_in.status_cause\[$index\]" }]
set code_registers [lmap index {0 1 2 3} { dict get $registers "u_stream_in.status_code\[$index\]" }]

set empty_source [[::driver $empty_term] getInst]
set cluster [::cluster_near [concat $cause_registers $code_registers [list $empty_source] $tag_gates] {nand 2 nor 1 ao21 3 inv 1}]
set low [dict get $ties $cluster]
::place_gate $cluster nand [list A [lindex $cause 1] B [lindex $cause 2]] eco_cause_high "cause bits 2:1 not both clear"
::place_gate $cluster nor [list A [lindex $cause 0] B eco_cause_high] eco_cause_low "cause bit 0 set, bits 2:1 clear"
set cause_gate [::place_gate $cluster nand [list A eco_cause_low B [lindex $cause 3]] eco_cause_other "cause not JOB"]

::place_gate $cluster inv [list A [lindex $code 0]] eco_code_first "code bit 0"
::place_gate $cluster ao21 [list A1 [lindex $code 1] A2 [lindex $code 2] B $low] eco_code_middle "code bits 2:1 clear"
::place_gate $cluster ao21 [list A1 eco_code_first A2 [lindex $code 3] B $low] eco_code_ends "code bit 0 set, bit 3 clear"
set code_gate [::place_gate $cluster ao21 [list A1 eco_code_middle A2 eco_code_ends B $empty_term] eco_no_tag \
    "code BAD_HEADER, or FIFO not empty"]

foreach pin $select_pins {
    ::emit [$pin getInst] [[$pin getMTerm] getName] eco_cause_other
}
foreach pin $second_pins {
    ::emit [$pin getInst] [[$pin getMTerm] getName] eco_no_tag
}
puts [format "status tag plan: the parts reach the tag gates within %.1f um and %.1f um" \
    [::reach $cause_gate $tag_gates] [::reach $code_gate $tag_gates]]

# WRITE
set out [open $::env(ECO_PLAN_OUT) w]
set release [expr {[info exists ::env(ECO_RELEASE)] ? $::env(ECO_RELEASE) : "2.0"}]
puts $out "# Written by eco/drill/status_tag_plan.tcl from release $release's routed database for the status"
puts $out "# tag drill, with the spares used and the connections made. Each line moves one pin onto a"
puts $out "# net, and a net named eco_* is new. A used spare's distance is to the farthest cell that"
puts $out "# drives its inputs, in x plus y."
puts $out "#"
foreach line $used_by {
    puts $out "# used $line"
}
foreach line $lines {
    puts $out $line
}
close $out
puts "status tag plan: [llength $used_by] spares, [llength $lines] connections, written to $::env(ECO_PLAN_OUT)"
