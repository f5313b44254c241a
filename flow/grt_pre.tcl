# SCAN ENABLE
# Function mode holds scan_en at 0, and repair leaves a constant net as it is, which gave the
# through-bus flops 390 ps edges on SE against the 320 ps limit. The enable is freed for the
# routing stages, so that the repair after global routing buffers its tree for slew. It has
# no input delay, so no path from it is timed.
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
# The repair after global routing may fold an input port's buffer into the gate behind it
# (it did so on s_axis_tvalid), which leaves the port without a buffer. The buffers that the
# ports drive are held as they are.
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend port_buffers $cell
        }
    }
}
set_dont_touch $port_buffers
puts "port buffers held: [llength $port_buffers]"
