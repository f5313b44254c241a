source [file join [file dirname [info script]] layout.tcl]

set limit 48

# BROADCAST REGISTERS
# Flop instances by the RTL register that they hold: the multiplier digit, quotient and
# first-step copies, the twiddle operand (the multiplier's digit-serial y word and the
# butterfly register that loads it), and any copies in the bank array.
set groups {
    digit_copy       {^u_mont_mul\.digit_copy\[(\d+)\]\[\d+\]}
    quotient_copy    {^u_mont_mul\.quotient_copy\[(\d+)\]\[\d+\]}
    step_first_copy  {^u_mont_mul\.step_first_copy\[(\d+)\]}
    multiplier_word  {^u_mont_mul\.multiplier_word\[\d+\]}
    operand_y        {^u_butterfly\.y_register\[\d+\]}
    bank_array_copy  {^u_bank_array\.(.*_copy\w*(?:\[\d+\])?)}
}
set required {digit_copy quotient_copy step_first_copy multiplier_word operand_y}

proc ::clean {name} {
    return [string map {\\ {}} $name]
}

# Sinks reached through buffers and inverters, the cells of the tree itself not counted
proc ::tree_sinks {net depth} {
    # Hold repair can string more than twenty delay buffers behind one copy, so the bound only
    # guards against a loop.
    if {$depth > 200} {
        error "broadcast loads: buffer tree of [$net getName] deeper than 200"
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr sinks [::tree_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr sinks
        }
    }
    incr sinks [llength [$net getBTerms]]
    return $sinks
}

set records {}
foreach inst [$block getInsts] {
    set name [::clean [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master]} {
        continue
    }
    foreach {group pattern} $groups {
        if {![regexp $pattern $name -> copy]} {
            continue
        }
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "broadcast loads: $name has no QN net"
        }
        set net [$output getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        lappend records [list $group [expr {[info exists copy] ? $copy : ""}] $name $loads [::tree_sinks $net 0]]
        unset -nocomplain copy
        break
    }
}

# REPORT
set failures 0
set worst_all 0
foreach {group pattern} $groups {
    set members [lsearch -all -inline -index 0 $records $group]
    if {[llength $members] == 0} {
        if {$group in $required} {
            error "broadcast loads: no flops of $group in $stage"
        }
        puts [format "%-16s none in this layout" $group]
        continue
    }
    set copies [lsort -unique [lmap member $members {lindex $member 1}]]
    set worst [lindex [lsort -integer -decreasing -index 3 $members] 0]
    set widest [lindex [lsort -integer -decreasing -index 4 $members] 0]
    set worst_all [expr {max($worst_all, [lindex $worst 3])}]
    puts [format "%-16s %4d flops, %2d copies, loads at most %3d (%s), tree sinks at most %4d (%s)" $group \
        [llength $members] [llength $copies] [lindex $worst 3] [lindex $worst 2] [lindex $widest 4] [lindex $widest 2]]
    foreach member $members {
        if {[lindex $member 3] > $limit} {
            puts [format "  over: %s drives %d loads" [lindex $member 2] [lindex $member 3]]
            incr failures
        }
    }
}

puts "COPIED REGISTERS"
foreach {group pattern} $groups {
    set members [lsearch -all -inline -index 0 $records $group]
    set copies [lsort -unique [lmap member $members {lindex $member 1}]]
    if {[llength $copies] > 1} {
        set bits [expr {[llength $members] / [llength $copies]}]
        puts [format "  %-16s %2d copies of %3d bits" $group [llength $copies] $bits]
    }
}

set sinks_all [tcl::mathfunc::max {*}[lmap record $records {lindex $record 4}]]
puts "FIGURE broadcast_loads_max $worst_all"
puts "FIGURE broadcast_tree_sinks_max $sinks_all"
if {$failures == 0} {
    puts "PASS broadcast_loads"
} else {
    puts "FAIL broadcast_loads: $failures registers drive more than $limit loads"
    exit 1
}
