# CORE REGISTERS IN THE BAND
# The north macros' pins reach the strip above them through the facing channels, and global
# placement stood up to 51 of the banks' read and select registers there. The core tree then ran
# over the north row to them, and they were the earliest or latest clock pins of the tree on
# four of the first ten layouts at 667 ps, with a trunk net of 70 ps slew in the strip on the
# tenth. Every flop and clock gate above the north row's lower edge moves to the top of the
# band below it, and detailed placement legalizes it there. The through-bus's flops and gates in
# the channels keep their regions.
set block [ord::get_db_block]
set north_low ""
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] > $die_middle && ($north_low eq "" || [$box yMin] < $north_low)} {
            set north_low [$box yMin]
        }
    }
}
if {$north_low eq ""} {
    error "core registers: no macro north of the die's middle"
}
set band_top [expr {$north_low - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL" || ![regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        continue
    }
    if {[string match {*u_cg_macro.u_icg} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $north_low} {
        $inst setLocation $x [expr {$band_top - [$master getHeight]}]
        incr moved
    }
}
puts "core registers: $moved flops and clock gates moved from above the north row to the band"

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT CLOCK GATE
# The stream input's clock gate takes s_axis_tvalid on its enable, and the gate's own setup (58
# to 62 ps in RVT at SS) left that path 3.2 ps short at 667 ps. It takes the SLVT cell of the
# same function, whose setup is 35 to 38 ps; the RTL and the synthesized netlist keep the
# wrapper's RVT cell.
set port_gate [$block findInst {u_stream_in.u_cg_input.u_icg}]
if {$port_gate eq "NULL"} {
    error "port clock gate: no u_stream_in.u_cg_input.u_icg"
}
$port_gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
puts "port clock gate: [$port_gate getName] is [[$port_gate getMaster] getName]"

# THROUGH-BUS GATES
# The through-bus's first-stage gates take point_in_valid on their enable, and their own setup
# left release 2.0 1.6 to 3.2 ps at SS there. They take the SLVT cell too.
set bus_gates 0
foreach inst [$block getInsts] {
    if {[string match {u_point_pipe.g_stage1*u_cg_stage1.u_icg} [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
        incr bus_gates
    }
}
if {$bus_gates != 16} {
    error "through-bus gates: $bus_gates first-stage gates found, not 16"
}
puts "through-bus gates: $bus_gates first-stage gates are ICGx2_ASAP7_75t_SL"

# UNBUFFERED INPUTS
# The flow buffers no input under case analysis, and the spare reset gate joins test_mode's
# port net after the flow's port buffering, so an input that still meets logic gets a buffer
# beside its pin here. Release 1.1 left this to setup repair, which buffered test_mode by chance.
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_R
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk fab_clk scan_en}} {
        continue
    }
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $port_buffer -load_pins $loads \
        -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]] \
        -buffer_name input_[$port getName] -net_name input_[$port getName]
    puts "port buffers: [$port getName] buffered for [llength $loads] loads"
}

# PORT BUFFERS
# The buffers that the flow puts on the ports are held from here on. Left free, the repair
# after the clock tree folded the input buffer of m_axis_tready into the gate behind it.
set block [ord::get_db_block]
set held [dict create INPUT 0 OUTPUT 0]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            dict incr held [$port getIoType]
        }
    }
}
puts "port buffers held: [dict get $held INPUT] on inputs, [dict get $held OUTPUT] on outputs"

# INPUT BUFFERS BESIDE THEIR PINS
# The inputs enter beside or over the macros: the through-bus on M6 beside the corner macros,
# the stream on M5 over the north row. The placer put their buffers near the registers that
# they feed, up to 180 um from the pins. A Liberty view of the block holds each input's port
# net as one lumped load, so a driver outside the block was timed into up to 30 fF where the
# routed wire hides much of it behind its resistance, and the view read the inputs' hold up to
# 10 ps better than the routed block. Each input's buffer goes to the free row nearest its
# pin, so that the port net is only the run from the pin to that row, and the long wire to the
# registers is driven from inside the block. For the stream that row lies in the strip above
# the north macros, a few microns from the pin. Detailed placement legalizes them there. The
# scan inputs' buffers are left where the placer put them, and the clocks have none.
proc ::nearest_row_point {rows x y width} {
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}
set rows [$block getRows]
set moved 0
set unbuffered {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [string match scan_* $name] || [$port getNet] eq "NULL"} {
        continue
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found 0
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] && [string match BUF* [$master getName]]} {
            lassign [::nearest_row_point $rows $x $y [$master getWidth]] px py
            $inst setLocation $px $py
            incr found
        }
    }
    if {$found == 0 && [regexp {^(point_in|s_axis|m_axis)_} $name]} {
        lappend unbuffered $name
    }
    incr moved $found
}
if {[llength $unbuffered]} {
    error "input buffers: [llength $unbuffered] data inputs have no held buffer: [lrange $unbuffered 0 9]"
}
puts "input buffers placed beside their pins: $moved"

# MACRO CLOCK GATES
# Each macro's gate drives the macro's 25 fF clock pin alone. The wrapper's ICGx2 would give that
# pin about 195 ps of slew at SS, so the gate takes the strongest gate cell in SLVT (38 ps of
# slew) and stands in the free row nearest the pin, where release 2.0 had the macro's leaf
# buffer. The RTL and the synthesized netlist keep the wrapper's cell.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq "" || ![string match {*u_cg_macro.u_icg} [$gate getName]] || [llength [$net getITerms]] != 2} {
        error "macro clock gates: the clock pin of [$inst getName] is not driven by its own gate alone"
    }
    $gate swapMaster $macro_gate_master
    set box [$pin getBBox]
    lassign [::nearest_row_point $rows [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$macro_gate_master getWidth]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr macro_gates
}
if {$macro_gates != 20} {
    error "macro clock gates: $macro_gates gated macros found, not 20"
}
puts "macro clock gates: $macro_gates gates are [$macro_gate_master getName], each beside its macro's clock pin"
