read_db $::env(ECO_START)
set block [ord::get_db_block]

# Timing at the slow corner, for the choice of where the reserved check takes its new term
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_sdc [file rootname $::env(ECO_START)].sdc
read_spef [file rootname $::env(ECO_START)].spef
set_propagated_clock [all_clocks]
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
# all four muxes share in the product with the header bit is the take signal, and the one that
# they share in the other product is its complement.
set shared [dict create take {} hold {}]
for {set bit 0} {$bit < 4} {incr bit} {
    set mux [[::driver [[[::register "u_stream_in.job_log_n\[$bit\]"] findITerm D] getNet]] getInst]
    set data [::true_input [expr {4 + $bit}]]
    set products [dict create]
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend products [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
        }
    }
    if {[dict size $products] != 2} {
        error "job tag plan: the mux of job_log_n\[$bit\] ([[$mux getMaster] getName]) is not an AND-OR of two products"
    }
    dict for {letter nets} $products {
        dict lappend shared [expr {$data in $nets ? "take" : "hold"}] [lsort -unique [lsearch -all -inline -not -exact $nets $data]]
    }
}
foreach role {take hold} {
    set common [lindex [dict get $shared $role] 0]
    foreach nets [lrange [dict get $shared $role] 1 end] {
        set common [lmap net $common { expr {$net in $nets ? $net : [continue]} }]
    }
    if {[llength $common] != 1} {
        error "job tag plan: the job_log_n muxes share [llength $common] nets in their $role product, expected one"
    }
    set $role [lindex $common 0]
}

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
proc ::place_gate {function inputs output note {near {}}} {
    global free ties used_by dbu eco_places
    if {[llength $near] == 0} {
        set near $inputs
    }
    set kinds [dict get {and_or {ao21 ao22} or2 {ao21 ao22} and2 {ao21 ao22} mux ao22 and_or2 ao22 nand2 nand nor2 nor inv {inv xor} buf buf} $function]
    set point [::net_center $near]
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
                mux/ao22 - and_or2/ao22 { set pins [list A1 $a A2 $b B1 $c B2 [lindex $inputs 3]] }
                buf/buf { set pins [list A $a] }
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
# Eight flops in the two clusters nearest the header bits, behind their clusters' gates with the
# take signal as enable. A select in front of each flop on take was tried first and missed setup
# by 511 ps at SS, since take comes late in the cycle from the header's decode; the gate enable
# takes it directly. Each flop holds the tag bit itself, as the register of the changed RTL does,
# so that the two pair in the equivalence proof. An inverter turns
# its QN into the tag for the H header and the REFUSED word (section Tag to the outputs).
set tag_inputs [lmap bit {16 17 18 19 20 21 22 23} { ::qn "u_stream_in.in_data\[$bit\]" }]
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
set tag_nets {}
set tag_stored {}
set bit 0
foreach entry $flop_clusters {
    lassign $entry cluster distance
    set gate [lindex [dict get $free $cluster/gate] 0]
    ::emit $gate ENA $take
    lappend used_by [format "%-20s %-6s %5.1f um  %s" [$gate getName] enable [expr {$distance / $dbu}] "tag bits $bit to [expr {$bit + 3}], take at a good JOB header"]
    dict set free $cluster/gate {}
    foreach flop [dict get $free $cluster/flop] {
        set word_bit [expr {16 + $bit}]
        ::emit $flop D [::true_input $word_bit]
        lappend used_by [format "%-20s %-6s %5.1f um  %s" [$flop getName] flop [expr {$distance / $dbu}] "job_tag\[$bit\]"]
        lappend tag_stored [[$flop findITerm QN] getNet]
        lappend tag_nets eco_tag_$bit
        incr bit
    }
    dict set free $cluster/flop {}
}
if {$bit != 8} {
    error "job tag plan: two clusters with four free flops were not found"
}

# RESERVED BITS
# The reserved check is a tree of AND gates over the QN of every reserved bit. Bits 23:16 leave it
# (their pins go to a tie-high; a tree gate fed by tag bits alone keeps its inputs and its output
# pin goes to the tie-high), and the tree's root is ANDed with "JOB, or bits 23:16 clear", which
# is decoded beside the root. Take then waits one gate more than before (109 ps of slack at SS on
# job_log_n in release 1.1).
set tag_bit_nets [dict create]
for {set index 0} {$index < 8} {incr index} {
    dict set tag_bit_nets [lindex $tag_inputs $index] [expr {16 + $index}]
}
set leaves {}
set clear_inputs {}
set own_gates {}
foreach qn $tag_inputs {
    set sinks {}
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [::is_flop $inst] || [string match INV* [[$inst getMaster] getName]]} {
            continue
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] != 1 || ![string match AND* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        error "job tag plan: bit [dict get $tag_bit_nets $qn] does not enter the reserved check through one AND gate"
    }
    set gate [[lindex $sinks 0] getInst]
    set own 1
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $tag_bit_nets [$iterm getNet]]} {
            set own 0
        }
    }
    if {!$own} {
        lappend leaves [lindex $sinks 0]
        lappend clear_inputs $qn
    } elseif {$gate ni $own_gates} {
        lappend own_gates $gate
        set output [lindex [lmap iterm [$gate getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set consumers [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $consumers] != 1} {
            error "job tag plan: the tag bits' own gate [$gate getName] feeds [llength $consumers] pins"
        }
        lappend leaves [lindex $consumers 0]
        lappend clear_inputs [$output getNet]
        dict set tag_bit_nets [$output getNet] own
    }
}

# The root: the first net that every leaf reaches through AND gates alone
proc ::and_reach {iterm} {
    set order {}
    set frontier [list [$iterm getInst]]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set net [$output getNet]
                if {$net in $order} {
                    continue
                }
                lappend order $net
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && [string match AND* [[[$sink getInst] getMaster] getName]]} {
                        lappend next [$sink getInst]
                    }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return $order
}
set reach [::and_reach [lindex $leaves 0]]
foreach leaf [lrange $leaves 1 end] {
    set other [::and_reach $leaf]
    set reach [lmap net $reach { expr {$net in $other ? $net : [continue]} }]
}
if {[llength $reach] == 0} {
    error "job tag plan: the leaves of bits 23:16 meet in no AND gate"
}
# From there the root moves on through AND gates for as long as it is their only input pin, and
# the AND gate that drives it takes the new term on its earliest input at SS, so that the check's
# latest input waits no longer. On release 1.1 that is an input of the check's last AND4.
set root [lindex $reach 0]
while {1} {
    set sinks [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] != 1 || ![string match AND* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        break
    }
    set next [lmap iterm [[[lindex $sinks 0] getInst] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    set root [lindex $next 0]
}
set root_gate [[::driver $root] getInst]
if {![string match AND* [[$root_gate getMaster] getName]]} {
    error "job tag plan: the reserved check's root gate [$root_gate getName] is no AND gate"
}
set choice ""
foreach iterm [$root_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set net [$iterm getNet]
    set readers [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $readers] != 1} {
        continue
    }
    set pin [get_pins "[string map {\\ \\\\} [$root_gate getName]]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$choice eq "" || $arrival < [lindex $choice 1]} {
        set choice [list $net $arrival]
    }
}
if {$choice eq ""} {
    error "job tag plan: the reserved check's root gate [$root_gate getName] has no input of its own to take the new term"
}
set root [lindex $choice 0]
puts [format "job tag plan: the new term enters %s at %s, which arrives at %.1f ps" [$root_gate getName] [$root getName] [lindex $choice 1]]
set root_sinks [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set near_root [list $root]

set tie_cluster [lindex [lindex [::clusters_near [::net_center $near_root]] 0] 0]
foreach leaf $leaves {
    ::emit [$leaf getInst] [[$leaf getMTerm] getName] [dict get $ties $tie_cluster high]
}
if {[llength $clear_inputs] == 5} {
    # Four bits and one gate of the tree's own
    set own [lindex [lmap net $clear_inputs { expr {[dict get $tag_bit_nets $net] eq "own" ? $net : [continue]} }] 0]
    set bits [lsearch -all -inline -not -exact $clear_inputs $own]
    ::place_gate and2 [lrange $bits 0 1] eco_tag_clear_low "tag bits clear" $near_root
    ::place_gate and2 [lrange $bits 2 3] eco_tag_clear_high "tag bits clear" $near_root
    ::place_gate and2 [list eco_tag_clear_high $own] eco_tag_clear_rest "tag bits clear" $near_root
    set allowed {eco_tag_clear_low eco_tag_clear_rest}
} elseif {[llength $clear_inputs] == 8} {
    for {set pair 0} {$pair < 4} {incr pair} {
        ::place_gate nand2 [lrange $clear_inputs [expr {2 * $pair}] [expr {2 * $pair + 1}]] eco_tag_set_$pair "tag bits set" $near_root
    }
    ::place_gate nor2 {eco_tag_set_0 eco_tag_set_1} eco_tag_clear_low "bits clear" $near_root
    ::place_gate nor2 {eco_tag_set_2 eco_tag_set_3} eco_tag_clear_rest "bits clear" $near_root
    set allowed {eco_tag_clear_low eco_tag_clear_rest}
} else {
    error "job tag plan: bits 23:16 reach the reserved check as [llength $clear_inputs] inputs, a case that the plan does not decode"
}
::place_gate nand2 [list [::qn "u_stream_in.in_data\[1\]"] [::qn "u_stream_in.in_data\[2\]"]] eco_type_high "job type, bits 2:1 clear" $near_root
::place_gate nor2 [list eco_type_high [::qn "u_stream_in.in_data\[0\]"]] eco_type_part "job type, bit 0 set" $near_root
::place_gate and_or2 [concat $allowed [list eco_type_part [::qn "u_stream_in.in_data\[3\]"]]] eco_tag_allowed "JOB, or bits 23:16 clear" $near_root
::place_gate and2 [list $root eco_tag_allowed] eco_reserved_clear "reserved check root ([$root getName])" $near_root
foreach sink $root_sinks {
    ::emit [$sink getInst] [[$sink getMTerm] getName] eco_reserved_clear
}

# REFUSED STATUS
# Each output register bit loads through a select whose data input is the status word behind an
# empty FIFO and the FIFO's head otherwise, and whose select follows m_axis_tready. Bits 23:16 of
# the status word are 0 but for REFUSED, so the tag is ORed into the data input when the FIFO is
# empty and the code is 5 (REFUSED), ahead of the select: ORed in after it, the port input
# m_axis_tready missed setup by 174 ps at SS.
::place_gate nor2 [list [::qn "u_stream_in.status_code\[0\]"] [::qn "u_stream_in.status_code\[2\]"]] eco_code_set "REFUSED code, bits 0 and 2"
::place_gate nand2 [list [::qn "u_stream_in.status_code\[1\]"] [::qn "u_stream_in.status_code\[3\]"]] eco_code_clear "REFUSED code, bits 1 and 3"
::place_gate nor2 [list eco_code_clear [::qn u_stream_out.fifo_empty]] eco_empty_clear "REFUSED behind an empty FIFO"
::place_gate and2 {eco_code_set eco_empty_clear} eco_refused_select "REFUSED behind an empty FIFO"
::place_gate buf {eco_refused_select} eco_refused_word "REFUSED behind an empty FIFO"
set word_muxes {}
for {set index 0} {$index < 8} {incr index} {
    set bit [expr {16 + $index}]
    set flop [::register "u_stream_out.out_word\[$bit\]"]
    set mux [[::driver [[$flop findITerm D] getNet]] getInst]
    set stored [[$flop findITerm QN] getNet]
    set feedback [list $stored]
    foreach iterm [$stored getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend feedback [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set products [dict create]
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend products [string index [[$iterm getMTerm] getName] 0] $iterm
        }
    }
    set data_pins {}
    dict for {letter pins} $products {
        if {[llength [lmap pin $pins { expr {[$pin getNet] in $feedback ? $pin : [continue]} }]] == 0} {
            lappend data_pins $pins
        }
    }
    if {[llength $data_pins] != 1} {
        error "job tag plan: the select of out_word\[$bit\] ([[$mux getMaster] getName]) has no single product without the register's own value"
    }
    lappend word_muxes [list $index $mux [lindex $data_pins 0]]
}
# A net in the data products of several bits is a select; the other one is the bit's data.
set seen [dict create]
foreach entry $word_muxes {
    foreach net [lsort -unique [lmap pin [lindex $entry 2] { $pin getNet }]] {
        dict incr seen $net
    }
}
foreach entry $word_muxes {
    lassign $entry index mux pins
    set bit [expr {16 + $index}]
    set data_pins [lmap pin $pins { expr {[dict get $seen [$pin getNet]] == 1 ? $pin : [continue]} }]
    if {[llength [lsort -unique [lmap pin $data_pins { $pin getNet }]]] != 1} {
        error "job tag plan: no single data net in the select of out_word\[$bit\]"
    }
    set data [[lindex $data_pins 0] getNet]
    if {[regexp {^(OAI|AOI)} [[$mux getMaster] getName]]} {
        # An inverting select takes the data inverted: the tag clears it instead
        ::place_gate nand2 [list eco_refused_word [lindex $tag_nets $index]] eco_status_tag_$bit "REFUSED word, bit $bit" [list $data]
        ::place_gate and2 [list $data eco_status_tag_$bit] eco_status_$bit "REFUSED word, bit $bit"
    } elseif {[regexp {^(AO|OA)} [[$mux getMaster] getName]]} {
        ::place_gate and_or [list eco_refused_word [lindex $tag_nets $index] $data] eco_status_$bit "REFUSED word, bit $bit"
    } else {
        error "job tag plan: out_word\[$bit\] loads through a [[$mux getMaster] getName], which the plan does not take"
    }
    foreach pin $data_pins {
        ::emit [$pin getInst] [[$pin getMTerm] getName] eco_status_$bit
    }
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
    if {$index == 0} {
        ::place_gate buf [list $header] eco_header_select "H header select"
    }
    ::place_gate and_or [list eco_header_select [lindex $tag_nets $index] $entry_net] eco_header_$bit "H header, bit $bit"
    for {set entry 0} {$entry < 4} {incr entry} {
        ::emit [::register "u_stream_out.g_entry\[$entry\].data\[$bit\]"] D eco_header_$bit
    }
}

# TAG TO THE OUTPUTS
# Each tag bit's inverter stands halfway between its flop and the output registers.
for {set bit 0} {$bit < 8} {incr bit} {
    set word_bit [expr {16 + $bit}]
    set near [list [lindex $tag_stored $bit] [[[::register "u_stream_out.g_entry\[0\].data\[$word_bit\]"] findITerm D] getNet] \
        [[[::register "u_stream_out.out_word\[$word_bit\]"] findITerm D] getNet]]
    ::place_gate inv [list [lindex $tag_stored $bit]] eco_tag_$bit "job_tag\[$bit\], to the outputs" $near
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
