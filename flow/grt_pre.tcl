# SCAN ENABLE
# Function mode holds scan_en at 0, and repair leaves a constant net as it is, which gave the
# through-bus flops 390 ps edges on SE against the 320 ps limit. The enable is freed for the
# routing stages, so that the repair after global routing buffers its tree for slew. It has
# no input delay, so no path from it is timed.
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
# The buffers are held since global placement, but setup repair may still put an inverter
# pair between a port and its held buffer. An input that meets any other cell stops the flow
# here, ahead of routing. The scan enable gets its tree, and so its buffer, from the repair
# after global routing.
set block [ord::get_db_block]
set bare {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk fab_clk scan_en}} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare [$port getName]
        }
    }
}
if {[llength $bare]} {
    error "port buffers: [llength $bare] input ports meet logic with no buffer: [lrange $bare 0 9]"
}
