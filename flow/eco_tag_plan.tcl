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
# Delays at SS for the choices that weigh arrival times (ps): a gate of the term's decode, and
# the AND gate that takes the term into the check with its wire (the root's earliest input came
# 68 ps later through it, 624.8 to 693.3 ps, in the layout tool's timing of a plan with the term
# there)
set ::decode_gate_delay 50.0
set ::term_gate_delay 70.0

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
set ::only_cluster ""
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
    set kinds [dict get {and_or {ao21 ao22} or2 {ao21 ao22} and2 {ao21 ao22} mux ao22 and_or2 ao22 nand2 nand nor2 nor inv {inv xor} inv_strong {inv xor} buf buf} $function]
    set point [::net_center $near]
    # Candidates nearest first. A strong inverter is an inverter cell, or an XOR2 as one only when
    # it stands 20 um nearer: a spare XOR2 drove two loads 31 and 37 um away to 333 ps of slew at
    # SS, against the limit of 320.
    set candidates {}
    foreach entry [::clusters_near $point] {
        lassign $entry cluster distance
        foreach kind $kinds {
            set cost $distance
            if {$function eq "inv_strong" && $kind eq "xor"} {
                set cost [expr {$distance + 20 * $dbu}]
            }
            lappend candidates [list $cluster $distance $kind $cost]
        }
    }
    if {$function eq "inv_strong"} {
        set candidates [lsort -real -index 3 $candidates]
    }
    foreach candidate $candidates {
        lassign $candidate cluster distance kind
        if {![dict exists $free $cluster/$kind] || [llength [dict get $free $cluster/$kind]] == 0} {
            continue
        }
        if {$::only_cluster ne "" && $cluster ne $::only_cluster} {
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
            inv/inv - inv_strong/inv { set pins [list A $a] }
            inv/xor - inv_strong/xor { set pins [list A $a B $high] }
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
    error "job tag plan: no free spare for $function ($note)"
}

# The nearest cluster that has a free cell of each of the kind sets given
proc ::cluster_with {near sets} {
    global free
    foreach entry [::clusters_near [::net_center $near]] {
        set cluster [lindex $entry 0]
        set ok 1
        foreach kinds $sets {
            set found 0
            foreach kind $kinds {
                if {[dict exists $free $cluster/$kind] && [llength [dict get $free $cluster/$kind]] > 0} {
                    set found 1
                }
            }
            set ok [expr {$ok && $found}]
        }
        if {$ok} {
            return $cluster
        }
    }
    error "job tag plan: no cluster has free cells of the kinds $sets"
}

# TAG REGISTER
# Eight flops in the two clusters nearest the header bits, behind their clusters' gates with a
# copy of the take signal as enable. A select in front of each flop on take was tried first and
# missed setup by 511 ps at SS, since take comes late in the cycle from the header's decode; the
# gate enable takes it directly. Each flop holds the tag bit itself, as the register of the
# changed RTL does, so that the two pair in the equivalence proof. An inverter turns its QN into
# the tag for the H header and the REFUSED word (section Tag to the outputs).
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

# The gates' enable is a copy of take. Take is an inverter after an OR gate that drives the four
# job_log_n selects; with the two gates on it too, the inverter's slew reached 189 ps and the
# gates' enable missed setup by 44 ps at SS. The copy is built in section Take for the tag gates,
# after the reserved check's new term, which lies on the same path and so takes the spares
# nearest the root first.
set take_inst [[::driver $take] getInst]
if {![string match INV* [[$take_inst getMaster] getName]]} {
    error "job tag plan: take is driven by [[$take_inst getMaster] getName], not an inverter"
}
set take_or [[::driver [[$take_inst findITerm A] getNet]] getInst]
if {![regexp {^OR[23]x} [[$take_or getMaster] getName]]} {
    error "job tag plan: take inverts a [[$take_or getMaster] getName], not an OR2 or OR3"
}
set take_terms {}
foreach iterm [$take_or getITerms] {
    if {[$iterm isInputSignal]} {
        set pin [get_pins "[string map {\\ \\\\} [$take_or getName]]/[[$iterm getMTerm] getName]"]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        lappend take_terms [list [$iterm getNet] $arrival]
    }
}
set take_terms [lsort -real -index 1 $take_terms]
set take_latest [lindex $take_terms end 0]

set tag_nets {}
set tag_stored {}
set bit 0
foreach entry $flop_clusters {
    lassign $entry cluster distance
    set gate [lindex [dict get $free $cluster/gate] 0]
    ::emit $gate ENA eco_take_gates
    lappend used_by [format "%-20s %-6s %5.1f um  %s" [$gate getName] enable [expr {$distance / $dbu}] "tag bits $bit to [expr {$bit + 3}], take at a good JOB header"]
    dict set free $cluster/gate {}
    foreach flop [dict get $free $cluster/flop] {
        set word_bit [expr {16 + $bit}]
        ::emit $flop D [::true_input $word_bit]
        lappend used_by [format "%-20s %-6s %5.1f um  %s" [$flop getName] flop [expr {$distance / $dbu}] "u_stream_in.job_tag\[$bit\]"]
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
# (their pins go to a tie-high; where a tree gate is fed by tag bits alone, it keeps its inputs and
# the pin that it drives goes to the tie-high), and the tree takes "JOB, or bits 23:16 clear" as a
# new term, decoded beside the pin that takes it.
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
# From there the root moves on through AND gates for as long as it is their only input pin. The
# term may then be ANDed into any input of the AND gates whose outputs reach the root through AND
# gates alone, each output read by the next gate only: there it acts on the root and nowhere
# else. A pin that bits 23:16 leave takes the term with no gate of its own; another input takes
# it through an AND gate. The plan takes the pin with the most slack at SS once the term's decode
# and that gate are counted. At the root's earliest input (release 1.1's _019152_), the input
# came 68 ps later through the AND gate, and setup then had 3.4 ps to spare at SS; the pin that
# bit 23 leaves takes it on release 1.1.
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
set tree [list $root_gate]
set frontier [list $root_gate]
while {[llength $frontier]} {
    set next {}
    foreach gate $frontier {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [[::driver [$iterm getNet]] getInst]
            set readers [lmap pin [[$iterm getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[string match AND* [[$source getMaster] getName]] && [llength $readers] == 1 && $source ni $tree} {
                lappend tree $source
                lappend next $source
            }
        }
    }
    set frontier $next
}
proc ::sta_pin {inst iterm} {
    return [get_pins "[string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]"]
}
proc ::late {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
# The term's decode (section below) is three gates deep from the input registers, and one from
# the tree's own gate of tag bits
set term_ready 0.0
foreach net [concat $clear_inputs [lmap bit {0 1 2 3} { ::qn "u_stream_in.in_data\[$bit\]" }]] {
    set pin [::sta_pin [[::driver $net] getInst] [::driver $net]]
    set depth [expr {[dict exists $tag_bit_nets $net] && [dict get $tag_bit_nets $net] eq "own" ? 1 : 3}]
    set term_ready [expr {max($term_ready, [::late $pin] + $depth * $::decode_gate_delay)}]
}
set choice ""
foreach gate $tree {
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [string match spare_* [[[::driver [$iterm getNet]] getInst] getName]]} {
            continue
        }
        set pin [::sta_pin $gate $iterm]
        set arrival [::late $pin]
        set required [expr {$arrival + min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
        if {$iterm in $leaves} {
            set margin [expr {$required - $term_ready}]
        } else {
            set margin [expr {$required - max($arrival, $term_ready) - $::term_gate_delay}]
        }
        if {$choice eq "" || $margin > [lindex $choice 2]} {
            set choice [list $iterm $gate $margin $arrival]
        }
    }
}
if {$choice eq ""} {
    error "job tag plan: the reserved check has no AND input to take the new term"
}
lassign $choice root_pin root_entry margin arrival
set term_at_leaf [expr {$root_pin in $leaves}]
set root [$root_pin getNet]
puts [format "job tag plan: the new term enters %s/%s (%s, %.1f ps)%s, %.1f ps to spare with the term ready at %.1f ps" \
    [$root_entry getName] [[$root_pin getMTerm] getName] [$root getName] $arrival \
    [expr {$term_at_leaf ? ", a pin that bits 23:16 leave" : ""}] $margin $term_ready]
set root_sinks [list $root_pin]
if {$term_at_leaf} {
    set leaves [lsearch -all -inline -not -exact $leaves $root_pin]
    set root [[lindex [lmap iterm [$root_entry getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
}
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
    ::place_gate and2 {eco_tag_clear_low eco_tag_clear_high} eco_tag_clear_four "tag bits clear" $near_root
    set allowed [list eco_tag_clear_four $own]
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
if {$term_at_leaf} {
    ::emit $root_entry [[$root_pin getMTerm] getName] eco_tag_allowed
} else {
    ::place_gate and2 [list $root eco_tag_allowed] eco_reserved_clear "reserved check root ([$root getName])" $near_root
    foreach sink $root_sinks {
        ::emit [$sink getInst] [[$sink getMTerm] getName] eco_reserved_clear
    }
}

# TAKE FOR THE TAG GATES
# Take is the NOR of three terms: the check's root inverted (the latest), "no header parsed now"
# (an inverter of the net that says a header is parsed), and "not JOB" (an OR of the type bits).
# The copy for the tag gates takes the root's inverted term and a NAND of "a header is parsed"
# with the JOB type bits 2:0 of the reserved term's decode (section Reserved bits): the root
# holds only for a known type, which bit 3 clear is part of. The type bits' own OR lies on the
# check's critical path, and a load on it made the root 15 ps later at SS. The NOR2 drives both
# gates: a buffer after it took the spare buffer that the H header's select needs beside the
# root, and the H header then missed setup by 35 ps at SS.
puts [format "job tag plan: take's latest term %s arrives at %.1f ps" [$take_latest getName] [lindex $take_terms end 1]]
set parsed ""
foreach term [lrange $take_terms 0 end-1] {
    set source [[::driver [lindex $term 0]] getInst]
    if {[string match INV* [[$source getMaster] getName]]} {
        set parsed [[$source findITerm A] getNet]
    }
}
if {$parsed eq "" || [llength $take_terms] != 3} {
    error "job tag plan: take's terms are not the root, an inverted header condition and the type"
}
::place_gate nand2 [list $parsed eco_type_part] eco_take_job "take, a JOB header parsed (inverted)" [list $take_latest]
::place_gate nor2 [list $take_latest eco_take_job] eco_take_gates "take, a copy for the tag gates" [list $take_latest]

# H HEADER
# The FIFO entries take bit 16 + i of the H word as x AND NOT header, from an AND gate whose
# header input comes through the select's inverter and a buffer of 35 loads. Its place takes an
# AO22 of x AND NOT header OR header AND tag, with both polarities of the select buffered from the
# header register: ORed in after the AND gate, the tag made that path later by a gate, and the
# entries of bits 20 and 21 missed setup by up to 14 ps at SS where the gate stood 34 um away.
# The AND gate stays, with no load. These gates come before the REFUSED word's, since each drives
# the four entries of its bit and so takes the clusters nearest them first.
for {set index 0} {$index < 8} {incr index} {
    set bit [expr {16 + $index}]
    set entry_net [[[::register "u_stream_out.g_entry\[0\].data\[$bit\]"] findITerm D] getNet]
    for {set entry 1} {$entry < 4} {incr entry} {
        if {[[[::register "u_stream_out.g_entry\[$entry\].data\[$bit\]"] findITerm D] getNet] ne $entry_net} {
            error "job tag plan: the FIFO entries do not share the H word's bit $bit"
        }
    }
    set gate [[::driver $entry_net] getInst]
    if {![string match AND2* [[$gate getMaster] getName]]} {
        error "job tag plan: bit $bit of the H word comes from a [[$gate getMaster] getName], not an AND2"
    }
    set header ""
    set data ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        # Follow buffers back to the inverter of the header select
        set net [$iterm getNet]
        set found 0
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
                    set found 1
                }
            }
            break
        }
        if {!$found} {
            set data [$iterm getNet]
        }
    }
    if {$header eq "" || $data eq ""} {
        error "job tag plan: no header select and data found at bit $bit of the H word"
    }
    if {$index == 0} {
        # The select's true polarity is an inverter of the header register's QN
        set source [[::driver $header] getInst]
        if {![string match INV* [[$source getMaster] getName]]} {
            error "job tag plan: the header select [$header getName] is driven by [[$source getMaster] getName], not an inverter"
        }
        set header_clear [[$source findITerm A] getNet]
        ::place_gate buf [list $header] eco_header_select "H header select" [list $header]
        ::place_gate buf [list $header_clear] eco_header_clear "H header select, inverted" [list $header_clear]
    }
    ::place_gate and_or2 [list $data eco_header_clear eco_header_select [lindex $tag_nets $index]] eco_header_$bit \
        "H header, bit $bit" [list $entry_net]
    for {set entry 0} {$entry < 4} {incr entry} {
        ::emit [::register "u_stream_out.g_entry\[$entry\].data\[$bit\]"] D eco_header_$bit
    }
}

# REFUSED STATUS
# Each output register bit loads through a select whose data input is the status word behind an
# empty FIFO and the FIFO's head otherwise, and whose select follows m_axis_tready. Bits 23:16 of
# the status word are 0 but for REFUSED, so the tag is ORed into the data input when the FIFO is
# empty and the code is 5 (REFUSED), ahead of the select: ORed in after it, the port input
# m_axis_tready missed setup by 174 ps at SS.
# The decode stands beside the output register, in the cluster of the bits' own gates, so that
# its chain has short nets: spread over three clusters, it missed setup by 34 ps at SS.
set words [lmap bit {16 17 18 19 20 21 22 23} { [[::register "u_stream_out.out_word\[$bit\]"] findITerm D] getNet }]
::place_gate nor2 [list [::qn "u_stream_in.status_code\[0\]"] [::qn "u_stream_in.status_code\[2\]"]] eco_code_set "REFUSED code, bits 0 and 2" $words
::place_gate nand2 [list [::qn "u_stream_in.status_code\[1\]"] [::qn "u_stream_in.status_code\[3\]"]] eco_code_clear "REFUSED code, bits 1 and 3" $words
::place_gate nor2 [list eco_code_clear [::qn u_stream_out.fifo_empty]] eco_empty_clear "REFUSED behind an empty FIFO" $words
::place_gate and2 {eco_code_set eco_empty_clear} eco_refused_select "REFUSED behind an empty FIFO" $words
::place_gate buf {eco_refused_select} eco_refused_word "REFUSED behind an empty FIFO" $words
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
        # An inverting select takes the data inverted: the tag clears it instead. The NAND2 and
        # the AND gate stand in one cluster, the nearest that has both free: split over two,
        # the net between them took 123 ps at SS in the layout tool's timing.
        set ::only_cluster [::cluster_with [list $data] {nand {ao21 ao22}}]
        ::place_gate nand2 [list eco_refused_word [lindex $tag_nets $index]] eco_status_tag_$bit "REFUSED word, bit $bit" [list $data]
        ::place_gate and2 [list $data eco_status_tag_$bit] eco_status_$bit "REFUSED word, bit $bit"
        set ::only_cluster ""
    } elseif {[regexp {^(AO|OA)} [[$mux getMaster] getName]]} {
        ::place_gate and_or [list eco_refused_word [lindex $tag_nets $index] $data] eco_status_$bit "REFUSED word, bit $bit"
    } else {
        error "job tag plan: out_word\[$bit\] loads through a [[$mux getMaster] getName], which the plan does not take"
    }
    foreach pin $data_pins {
        ::emit [$pin getInst] [[$pin getMTerm] getName] eco_status_$bit
    }
}

# TAG TO THE OUTPUTS
# Each tag bit's inverter stands near the centre of its flop and the two gates that take the tag,
# for the H header and the REFUSED word (a strong inverter, section Plan lines). The bits take
# their inverters cheapest pair first, so that no bit takes the last near one from a bit that
# has no other.
set places [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
    set word_bit [expr {16 + $bit}]
    set refused_load [expr {[dict exists $eco_places eco_status_tag_$word_bit] ? "eco_status_tag_$word_bit" : "eco_status_$word_bit"}]
    dict set places $bit [list [lindex $tag_stored $bit] eco_header_$word_bit $refused_load]
}
while {[dict size $places]} {
    set best ""
    dict for {bit near} $places {
        foreach entry [::clusters_near [::net_center $near]] {
            lassign $entry cluster distance
            foreach kind {inv xor} {
                if {![dict exists $free $cluster/$kind] || [llength [dict get $free $cluster/$kind]] == 0} {
                    continue
                }
                set cost [expr {$kind eq "xor" ? $distance + 20 * $dbu : $distance}]
                if {$best eq "" || $cost < [lindex $best 2]} {
                    set best [list $bit $cluster $cost]
                }
            }
        }
    }
    if {$best eq ""} {
        error "job tag plan: no free inverter for the tag bits"
    }
    lassign $best bit cluster
    set ::only_cluster $cluster
    ::place_gate inv_strong [list [lindex $tag_stored $bit]] eco_tag_$bit "job_tag\[$bit\], to the outputs" [dict get $places $bit]
    set ::only_cluster ""
    dict unset places $bit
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
