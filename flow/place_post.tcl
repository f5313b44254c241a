source [file join [file dirname [info script]] scan_stitch.tcl]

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
