source [file join [file dirname [info script]] layout.tcl]

# Taps, fill and decap have no signal pins and no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[::physical_only $master]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist of $stage written to $::env(NETLIST)"
