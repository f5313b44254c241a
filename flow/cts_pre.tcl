# THROUGH-BUS REGIONS
# A region keeps the bus flops in the middle channels through placement. The legalizer keeps
# every cell outside the region's group out of it, and so stood the tree's leaf buffers of
# those flops at the channel's end, up to 80 um from their sinks. The flops are placed now, so
# the regions are removed and the leaf buffers can stand among their flops.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, which is the M2 value. The trunks run on M5.
set_wire_rc -clock -layer M5

# CLOCK-PATH SLEW
# The builder holds the tree's own nets to the constraints' clock-path limit by its own
# estimate, and a tree built to 60 ps came out up to 4 ps over it once routed. Built to 46 ps,
# the fabric tree's trunk in the middle channels still came out at up to 64 ps on the 667 ps
# layouts, so the tree is built to 40 ps here. The constraints, read again after the tree, set
# the limit back to 60.
set_max_transition 40 -clock_path [all_clocks]

# MACRO CLOCK GATES
# Each macro's clock pin is driven by its own clock gate. Left on the clock net, the gates get a
# place in the register tree, where the macros came up to 60 ps after the registers, with 340 ps
# edges at the north row, and their 50 ps input hold then failed at the fast corner. The gates'
# clock pins are taken off here and hung on an early branch of the register tree once it is
# built, one gate a leaf.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock tree: macro [$inst getName] has no clock pin on a net"
    }
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "clock tree: the clock pin of [$inst getName] is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
        error "clock tree: the gate [$gate getName] of [$inst getName] is clocked from [[$gate_clock getNet] getName], not from the clk port"
    }
    $gate_clock disconnect
    lappend ::macro_clock_pins [$inst getName]
    lappend ::macro_clock_gates [$gate getName]
}
puts "clock tree: [llength $::macro_clock_gates] macro clock gates taken off clk"
