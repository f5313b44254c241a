read_db $::env(LAYOUT_STAGE).odb
write_verilog $::env(LAYOUT_NETLIST)
