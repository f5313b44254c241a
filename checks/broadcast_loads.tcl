source [file join [file dirname [info script]] layout.tcl]

set limit 48
set flop_cells {^(SDF|DFF|ASYNC_DFF|DHL|DLL)}
set rtl [file join [file dirname [file dirname [file normalize [info script]]]] rtl]

# BROADCAST REGISTERS
# Copied registers by group, with the instance and the RTL file that hold them
set copied {
    digit_copy        u_mont_mul   mont_mul.sv       {digit_copy}
    quotient_copy     u_mont_mul   mont_mul.sv       {quotient_copy}
    step_first_copy   u_mont_mul   mont_mul.sv       {step_first_copy}
    bank_read_select  u_bank_array bank_array.sv     {read_macro_copy twiddle_macro_copy coset_macro_copy}
    scheduler_select  u_scheduler  pass_scheduler.sv {write_source_copy x_select_copy y_select_copy a_select_copy b_select_copy out_header_copy}
    stream_out_load   u_stream_out stream_out.sv     {valid_copy empty_copy}
}

# The twiddle operand has one copy: the multiplier's digit-serial word and the butterfly
# register that loads it
set single {
    multiplier_word   {^u_mont_mul\.multiplier_word\[\d+\](?:\$.*)?$}
    operand_y         {^u_butterfly\.y_register\[\d+\](?:\$.*)?$}
}

# RTL SHAPES
proc ::rtl_text {path} {
    if {![file exists $path]} {
        error "broadcast loads: no $path"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return [regsub -all {//[^\n]*} [regsub -all {/\*.*?\*/} $text {}] {}]
}

proc ::rtl_value {expression parameters} {
    array set value $parameters
    set expression [regsub -all {\m\w+::} $expression {}]
    return [expr [subst -nocommands [regsub -all {\m([A-Za-z_]\w*)\M} $expression {$value(\1)}]]]
}

# Integer parameters in order of declaration. One that calls a function is left out, so a
# size that needs it fails below instead of taking a wrong value.
proc ::rtl_parameters {texts} {
    set parameters {}
    foreach text $texts {
        foreach {-> name expression} [regexp -all -inline {(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*([^;,\n]+)} $text] {
            if {![catch {::rtl_value $expression $parameters} result]} {
                dict set parameters $name $result
            }
        }
    }
    return $parameters
}

proc ::rtl_range {range parameters} {
    if {$range eq ""} {
        return 1
    }
    set bounds [lmap bound [split [string trim $range {[]}] :] {::rtl_value $bound $parameters}]
    if {[llength $bounds] == 1} {
        return [lindex $bounds 0]
    }
    return [expr {abs([lindex $bounds 0] - [lindex $bounds 1]) + 1}]
}

# Copies and bits of a copy. Every generate loop around the declaration multiplies the copies.
# A register with no unpacked dimension has one copy a bit.
proc ::rtl_shape {text parameters register} {
    set pattern [string map [list NAME $register] {logic\s*(\[[^]]+\])?\s*\mNAME\M\s*(\[[^]]+\])?\s*;}]
    set matches [regexp -all -inline -indices $pattern $text]
    if {[llength $matches] != 3} {
        error "broadcast loads: $register has [expr {[llength $matches] / 3}] declarations in the RTL, not one"
    }
    lassign $matches whole packed unpacked

    set loops {}
    set before [string range $text 0 [lindex $whole 0]]
    foreach token [regexp -all -inline {for\s*\(\s*genvar\s+\w+\s*=\s*0\s*;[^)]*\)\s*begin|\mbegin\M|\mend\M} $before] {
        if {[regexp {^for.*<\s*([^;]+);} $token -> bound]} {
            lappend loops [::rtl_value $bound $parameters]
        } elseif {$token eq "begin"} {
            lappend loops 1
        } else {
            set loops [lrange $loops 0 end-1]
        }
    }
    set instances [tcl::mathop::* 1 {*}$loops]

    if {[catch {
        set packed_width [::rtl_range [string range $text {*}$packed] $parameters]
        set unpacked_text [string range $text {*}$unpacked]
        if {$unpacked_text eq ""} {
            set shape [list [expr {$instances * $packed_width}] 1]
        } else {
            set shape [list [expr {$instances * [::rtl_range $unpacked_text $parameters]}] $packed_width]
        }
    } message]} {
        error "broadcast loads: cannot size $register from the RTL: $message"
    }
    return $shape
}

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

# Direct loads and tree sinks of every output of a flop
proc ::flop_loads {inst name} {
    set master [[$inst getMaster] getName]
    if {![regexp $::flop_cells $master]} {
        error "broadcast loads: $name is a $master, not a flop"
    }
    set loads 0
    set sinks 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        incr sinks [::tree_sinks $net 0]
    }
    if {$outputs == 0} {
        error "broadcast loads: $name drives no net"
    }
    return [list $loads $sinks]
}

# FLOPS OF THE LAYOUT
# Records of group, register, copy, flop, loads and tree sinks
set package [::rtl_text $rtl/torun_pkg.sv]
set shapes {}
set patterns {}
foreach {group prefix file registers} $copied {
    set text [::rtl_text $rtl/$file]
    set parameters [::rtl_parameters [list $package $text]]
    foreach register $registers {
        dict set shapes $register [::rtl_shape $text $parameters $register]
        lappend patterns $register $group [string map [list PREFIX $prefix NAME $register] \
            {^PREFIX\.((?:\w+\[\d+\]\.)*)NAME((?:\[\d+\])+)(?:\$.*)?$}]
    }
}

set records {}
set unlisted {}
foreach inst [$block getInsts] {
    set name [::clean [$inst getName]]
    if {[string first _copy $name] >= 0} {
        set listed 0
        foreach {register group pattern} $patterns {
            if {![regexp $pattern $name -> scope indices]} {
                continue
            }
            set numbers [regexp -all -inline {\d+} $indices]
            if {[llength $numbers] > 2} {
                error "broadcast loads: cannot read the copy of $name"
            }
            set copy "$scope$register\[[lindex $numbers 0]\]"
            lappend records [list $group $register $copy $name {*}[::flop_loads $inst $name]]
            set listed 1
        }
        if {!$listed && [regexp $flop_cells [[$inst getMaster] getName]]} {
            lappend unlisted $name
        }
    }
    foreach {group pattern} $single {
        if {[regexp $pattern $name]} {
            lappend records [list $group $group "" $name {*}[::flop_loads $inst $name]]
        }
    }
}

# REPORT
set failures 0
set groups [concat [lmap {group prefix file registers} $copied {set group}] [dict keys $single]]
foreach group $groups {
    set members [lsearch -all -inline -exact -index 0 $records $group]
    if {[llength $members] == 0} {
        error "broadcast loads: no flops of $group in $stage"
    }
    set copies [lsort -unique [lmap member $members {lindex $member 2}]]
    set worst [lindex [lsort -integer -decreasing -index 4 $members] 0]
    set widest [lindex [lsort -integer -decreasing -index 5 $members] 0]
    puts [format "%-16s %4d flops, %2d copies, loads at most %3d (%s), tree sinks at most %4d (%s)" $group \
        [llength $members] [llength $copies] [lindex $worst 4] [lindex $worst 3] [lindex $widest 5] [lindex $widest 3]]
    foreach member $members {
        if {[lindex $member 4] > $limit} {
            puts [format "  over: %s drives %d loads" [lindex $member 3] [lindex $member 4]]
            incr failures
        }
    }
}

# Copies and bits against the RTL
puts "COPIED REGISTERS"
set expected 0
foreach {register shape} $shapes {
    lassign $shape copies bits
    incr expected [expr {$copies * $bits}]
    set members [lsearch -all -inline -exact -index 1 $records $register]
    set found [lsort -unique [lmap member $members {lindex $member 2}]]
    set widths [lsort -unique -integer [lmap copy $found {llength [lsearch -all -exact -index 2 $members $copy]}]]
    set loads [tcl::mathfunc::max 0 {*}[lmap member $members {lindex $member 4}]]
    set sinks [tcl::mathfunc::max 0 {*}[lmap member $members {lindex $member 5}]]
    set verdict "as in the RTL"
    if {[llength $found] != $copies || $widths ne $bits} {
        set verdict "RTL has $copies copies of width $bits"
        incr failures
    }
    puts [format "  %-20s %2d copies of width %s, %s, loads at most %2d, tree sinks at most %2d" $register \
        [llength $found] [join $widths /] $verdict $loads $sinks]
}
set found [llength [lsearch -all -exact -not -index 2 $records ""]]
puts "  $found copy flops in the layout, $expected in the RTL"

if {[llength $unlisted] > 0} {
    puts "  [llength $unlisted] flops are named as copies of registers that the check does not list, such as [lrange $unlisted 0 4]"
    incr failures [llength $unlisted]
}

puts "FIGURE broadcast_loads_max [tcl::mathfunc::max {*}[lmap record $records {lindex $record 4}]]"
puts "FIGURE broadcast_tree_sinks_max [tcl::mathfunc::max {*}[lmap record $records {lindex $record 5}]]"
if {$failures == 0} {
    puts "PASS broadcast_loads"
} else {
    puts "FAIL broadcast_loads: $failures registers over $limit loads, unlike the RTL or not listed"
    exit 1
}
