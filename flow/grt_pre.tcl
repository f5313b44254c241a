# SCAN ENABLE
# Function mode holds scan_en at 0, and repair leaves a constant net as it is, which gave the
# through-bus flops 390 ps edges on SE against the 320 ps limit. The enable is freed for the
# routing stages, so that the repair after global routing buffers its tree for slew. It has
# no input delay, so no path from it is timed.
unset_case_analysis [get_ports scan_en]
