# LIBRARIES
source [file dirname [info script]]/views_libraries.tcl

# LAYOUT AND PARASITICS
read_db $::env(VIEW_LAYOUT).odb
read_spef $::env(VIEW_LAYOUT).spef

# CONSTRAINTS
read_sdc $::env(VIEW_CONSTRAINTS)

# PORT GROUPS
source [file dirname [info script]]/views_ports.tcl
write_port_report $::env(VIEW_REPORT)
