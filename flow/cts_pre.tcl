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

# SRAM CLOCK PINS
# Left on the clock net, the macros get a tree of their own that comes up to 60 ps after the
# registers, with 340 ps edges at the north row, and their 50 ps input hold then fails at the
# fast corner. They are taken off here and hung on an early branch of the register tree
# once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock tree: macro [$inst getName] has no clock pin on a net"
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
        error "clock tree: the clock pin of [$inst getName] is on [$net getName], not on the clk port"
    }
    $iterm disconnect
    lappend ::macro_clock_pins [$inst getName]
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off clk"
