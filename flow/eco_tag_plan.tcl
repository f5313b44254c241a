read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY RTL NAME
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z_]+$} [string map {\\ {}} [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}
proc ::register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "job tag plan: no register $name"
    }
    return [dict get $registers $name]
}
proc ::qn {name} {
    return [[[::register $name] findITerm QN] getNet]
}
proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "job tag plan: [$net getName] has no driver"
}
proc ::is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# True polarity of an input register bit: the inverter on its QN that feeds the load and Z
# registers
proc ::true_input {bit} {
    foreach iterm [[::qn "u_stream_in.in_data\[$bit\]"] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "job tag plan: no inverter on in_data\[$bit\]"
}

# TAKE
# job_log_n loads at a good JOB header through a mux in front of each flop. The select term that
# all four muxes share, in the product with the header bit, is the take signal.
set take ""
set shared {}
for {set bit 0} {$bit < 4} {incr bit} {
    set mux [[::driver [[[::register "u_stream_in.job_log_n\[$bit\]"] findITerm D] getNet]] getInst]
    set data [::true_input [expr {4 + $bit}]]
    set products [dict create]
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend products [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
        }
    }
    set product ""
    dict for {letter nets} $products {
        if {$data in $nets} {
            set product [lsearch -all -inline -not -exact $nets $data]
        }
    }
    if {[llength $product] != 1} {
        error "job tag plan: the mux of job_log_n\[$bit\] ([[$mux getMaster] getName]) has no single select beside the header bit"
    }
    lappend shared [lindex $product 0]
}
if {[llength [lsort -unique $shared]] != 1} {
    error "job tag plan: the job_log_n muxes select on different nets"
}
set take [lindex $shared 0]

# SPARES
# Free spares by cluster, with each cluster's centre and ties
set free [dict create]
set centers [dict create]
set ties [dict create]
set sums [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(gate|flop|ao22|ao21|nand|nor|xor|inv|buf|tie_high|tie_low)(?:_\d+)?$} [$inst getName] -> cluster kind]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $kind {
        tie_high { dict set ties $cluster high [[$inst findITerm H] getNet] }
        tie_low { dict set ties $cluster low [[$inst findITerm L] getNet] }
        default { dict lappend free $cluster/$kind $inst }
    }
}
dict for {cluster points} $sums {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set centers $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set eco_places [dict create]
proc ::net_center {nets} {
    global eco_places
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
        if {[string match eco_* $net]} {
            if {[dict exists $eco_places $net]} {
                lassign [dict get $eco_places $net] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
            continue
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "job tag plan: no placed pin on [lmap net $nets { $net getName }]"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Clusters by distance from a point, nearest first
proc ::clusters_near {point} {
    global centers
    set order {}
    dict for {cluster center} $centers {
        lappend order [list $cluster [expr {hypot([lindex $center 0] - [lindex $point 0], [lindex $center 1] - [lindex $point 1])}]]
    }
    return [lsort -real -index 1 $order]
}

# PLAN LINES
set lines {}
set used_by {}
proc ::net_name {net} {
    return [expr {[string match eco_* $net] ? $net : [$net getName]}]
}
proc ::emit {inst pin net} {
    global lines
    lappend lines [format "connect %-20s %-4s %s" [$inst getName] $pin [::net_name $net]]
}

# One gate of a function, in the nearest cluster that has a free cell for it. A two-input OR and
# an AND-OR take an AO21 or, with one input on the cluster's tie-high, an AO22.
proc ::place_gate {function inputs output note} {
    global free ties used_by dbu eco_places
    set kinds [dict get {and_or {ao21 ao22} or2 {ao21 ao22} and2 {ao21 ao22} nand2 nand nor2 nor inv {inv xor}} $function]
    set point [::net_center $inputs]
    foreach entry [::clusters_near $point] {
        lassign $entry cluster distance
        foreach kind $kinds {
            if {![dict exists $free $cluster/$kind] || [llength [dict get $free $cluster/$kind]] == 0} {
                continue
            }
            set cells [dict get $free $cluster/$kind]
            set inst [lindex $cells 0]
            dict set free $cluster/$kind [lrange $cells 1 end]
            set high [dict get $ties $cluster high]
            set low [dict get $ties $cluster low]
            lassign $inputs a b c
            switch $function/$kind {
                and_or/ao21 { set pins [list A1 $a A2 $b B $c] }
                and_or/ao22 { set pins [list A1 $a A2 $b B1 $c B2 $high] }
                or2/ao21 { set pins [list A1 $a A2 $a B $b] }
                or2/ao22 { set pins [list A1 $a A2 $a B1 $b B2 $high] }
                and2/ao21 { set pins [list A1 $a A2 $b B $low] }
                and2/ao22 { set pins [list A1 $a A2 $b B1 $low B2 $low] }
                nand2/nand - nor2/nor { set pins [list A $a B $b] }
                inv/inv { set pins [list A $a] }
                inv/xor { set pins [list A $a B $high] }
            }
            foreach {pin net} $pins {
                ::emit $inst $pin $net
            }
            ::emit $inst Y $output
            set box [$inst getBBox]
            dict set eco_places $output [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend used_by [format "%-20s %-6s %5.1f um  %s" [$inst getName] $function [expr {$distance / $dbu}] $note]
            return $inst
        }
    }
    error "job tag plan: no free spare for $function ($note)"
}

# TAG REGISTER
# Eight flops in the two clusters nearest the header bits, each behind its cluster's gate with
# the take signal as enable. Each flop holds the tag bit itself, as the register of the changed
# RTL does, so that the two pair in the equivalence proof; an inverter on its QN gives the tag.
set tag_inputs [lmap bit {16 17 18 19 20 21 22 23} { ::qn "u_stream_in.in_data\[$bit\]" }]
set tag_nets {}
set flop_clusters {}
foreach entry [::clusters_near [::net_center $tag_inputs]] {
    set cluster [lindex $entry 0]
    if {[dict exists $free $cluster/flop] && [llength [dict get $free $cluster/flop]] == 4
            && [llength [dict get $free $cluster/gate]] == 1} {
        lappend flop_clusters [list $cluster [lindex $entry 1]]
    }
    if {[llength $flop_clusters] == 2} {
        break
    }
}
set bit 0
foreach entry $flop_clusters {
    lassign $entry cluster distance
    set gate [lindex [dict get $free $cluster/gate] 0]
    ::emit $gate ENA $take
    lappend used_by [format "%-20s %-6s %5.1f um  %s" [$gate getName] enable [expr {$distance / $dbu}] "tag bits [expr {$bit}] to [expr {$bit + 3}], take at a good JOB header"]
    dict set free $cluster/gate {}
    foreach flop [dict get $free $cluster/flop] {
        ::emit $flop D [::true_input [expr {16 + $bit}]]
        lappend tag_nets [[$flop findITerm QN] getNet]
        lappend used_by [format "%-20s %-6s %5.1f um  %s" [$flop getName] flop [expr {$distance / $dbu}] "job_tag\[$bit\]"]
        incr bit
    }
    dict set free $cluster/flop {}
}
if {$bit != 8} {
    error "job tag plan: two clusters with four free flops were not found"
}
set tag_inverted $tag_nets
set tag_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    ::place_gate inv [list [lindex $tag_inverted $bit]] eco_tag_$bit "job_tag\[$bit\]"
    lappend tag_nets eco_tag_$bit
}

# JOB TYPE
# TYPE is 1: in_data[0] set and in_data[3:1] clear
set type_low [::place_gate nand2 [list [::true_input 0] [::qn "u_stream_in.in_data\[1\]"]] eco_type_low "job type, bits 1:0"]
set type_high [::place_gate nand2 [list [::qn "u_stream_in.in_data\[2\]"] [::qn "u_stream_in.in_data\[3\]"]] eco_type_high "job type, bits 3:2"]
::place_gate nor2 {eco_type_low eco_type_high} eco_type_job "job type"

# RESERVED BITS
# The reserved check ANDs the QN of every reserved bit. Each of bits 23:16 enters it through an
# OR with the job type, so a JOB header may carry them.
for {set index 0} {$index < 8} {incr index} {
    set bit [expr {16 + $index}]
    set qn [lindex $tag_inputs $index]
    set sinks {}
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [::is_flop $inst] || [string match INV* [[$inst getMaster] getName]]} {
            continue
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] != 1} {
        error "job tag plan: in_data\[$bit\] enters [llength $sinks] gates of the reserved check, expected one"
    }
    ::place_gate or2 [list $qn eco_type_job] eco_reserved_$bit "reserved check, bit $bit"
    set sink [lindex $sinks 0]
    ::emit [$sink getInst] [[$sink getMTerm] getName] eco_reserved_$bit
}

# H HEADER
# The FIFO entries take bit 16 + i of the H word as x AND NOT header. The tag is ORed in under the
# header select, which the AND gate's other input inverts.
for {set index 0} {$index < 8} {incr index} {
    set bit [expr {16 + $index}]
    set entry_net [[[::register "u_stream_out.g_entry\[0\].data\[$bit\]"] findITerm D] getNet]
    for {set entry 1} {$entry < 4} {incr entry} {
        if {[[[::register "u_stream_out.g_entry\[$entry\].data\[$bit\]"] findITerm D] getNet] ne $entry_net} {
            error "job tag plan: the FIFO entries do not share the H word's bit $bit"
        }
    }
    set gate [[::driver $entry_net] getInst]
    set header ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        # Follow buffers back to the inverter of the header select
        set net [$iterm getNet]
        while {1} {
            set source [[::driver $net] getInst]
            set master [[$source getMaster] getName]
            if {[string match BUF* $master]} {
                set net [[$source findITerm A] getNet]
                continue
            }
            if {[string match INV* $master]} {
                set before [[$source findITerm A] getNet]
                if {[string match *out_header_copy* [$before getName]]} {
                    set header $before
                }
            }
            break
        }
    }
    if {$header eq ""} {
        error "job tag plan: no header select found at bit $bit of the H word"
    }
    ::place_gate and_or [list $header [lindex $tag_nets $index] $entry_net] eco_header_$bit "H header, bit $bit"
    for {set entry 0} {$entry < 4} {incr entry} {
        ::emit [::register "u_stream_out.g_entry\[$entry\].data\[$bit\]"] D eco_header_$bit
    }
}

# REFUSED STATUS
# A status enters the output register when take_status holds, and bits 23:16 of its word are 0
# but for REFUSED. Select: status_valid, fifo_empty, not h_active, not out_valid and CODE 5.
::place_gate nor2 [list [::qn u_stream_in.status_valid] [::qn u_stream_out.fifo_empty]] eco_status_ready "status select"
::place_gate nor2 [list [::qn "u_stream_in.status_code\[0\]"] [::qn "u_stream_in.status_code\[2\]"]] eco_code_set "REFUSED code, bits 0 and 2"
::place_gate nand2 [list [::qn u_stream_out.h_active] [::qn u_stream_out.out_valid]] eco_output_busy "status select"
::place_gate nand2 [list [::qn "u_stream_in.status_code\[1\]"] [::qn "u_stream_in.status_code\[3\]"]] eco_code_clear "REFUSED code, bits 1 and 3"
::place_gate nand2 {eco_status_ready eco_code_set} eco_select_low "status select"
::place_gate nor2 {eco_output_busy eco_code_clear} eco_select_high "status select"
::place_gate inv {eco_select_low} eco_select_set "status select"
::place_gate and2 {eco_select_set eco_select_high} eco_refused_taken "REFUSED word taken"
for {set index 0} {$index < 8} {incr index} {
    set bit [expr {16 + $index}]
    set word_net [[[::register "u_stream_out.out_word\[$bit\]"] findITerm D] getNet]
    ::place_gate and_or [list eco_refused_taken [lindex $tag_nets $index] $word_net] eco_status_$bit "REFUSED word, bit $bit"
    ::emit [::register "u_stream_out.out_word\[$bit\]"] D eco_status_$bit
}

# WRITE
set out [open $::env(ECO_PLAN_OUT) w]
puts $out "# Job tag on release 1.1: the spares used and the connections made, written by"
puts $out "# flow/eco_tag_plan.tcl from the release's routed database. Each line moves one pin"
puts $out "# onto a net; a net named eco_* is new."
puts $out "#"
foreach line $used_by {
    puts $out "# used $line"
}
foreach line $lines {
    puts $out $line
}
close $out
puts "job tag plan: [llength $used_by] spares, [llength $lines] connections, written to $::env(ECO_PLAN_OUT)"
