# Written by eco/drill/empty_copy_plan.tcl from release 2.0's routed database for the
# empty copy drill, with the spares used and the connections made. Each line moves one pin
# onto a net, and a net named eco_* is new. A used spare's distance is to the farthest cell
# that it drives or that drives it, in x plus y.
#
# used spare_27_gate        gate    4.3 um  enable tied high
# used spare_27_flop_1      flop   46.0 um  u_stream_out.tag_empty_copy
# used spare_27_inv_1       inv     4.4 um  the copy, to the four AO21s
# used spare_28_nand_0      nand   36.8 um  pointer not at entry 0, as _060521_
# used spare_27_ao21_3      ao21   36.8 um  entry 0 not read, 9 pins
# used spare_28_nand_1      nand   37.5 um  pointer not at entry 1, as _060523_
# used spare_27_ao21_2      ao21   37.5 um  entry 1 not read, 9 pins
# used spare_33_nand_1      nand   49.1 um  pointer not at entry 2, as _060519_
# used spare_27_ao21_1      ao21   49.1 um  entry 2 not read, 8 pins
# used spare_33_nand_0      nand   49.1 um  pointer not at entry 3, as _060525_
# used spare_27_ao21_0      ao21   49.1 um  entry 3 not read, 10 pins
connect spare_27_gate        ENA spare_27_high
connect spare_27_flop_1      D   net85630
connect _047864_             C   spare_27_flop_1_QN
connect spare_27_inv_1       A   spare_27_flop_1_QN
connect spare_27_inv_1       Y   eco_empty_copy
connect spare_28_nand_0      A   net76951
connect spare_28_nand_0      B   _002325_
connect spare_28_nand_0      Y   eco_entry0_away
connect spare_27_ao21_3      A1  eco_entry0_away
connect spare_27_ao21_3      A2  spare_27_high
connect spare_27_ao21_3      B   eco_empty_copy
connect spare_27_ao21_3      Y   eco_entry0_read
connect _072887_             A1  eco_entry0_read
connect _071447_             A1  eco_entry0_read
connect _072888_             A1  eco_entry0_read
connect _072889_             A1  eco_entry0_read
connect _061323_             A1  eco_entry0_read
connect _061568_             B2  eco_entry0_read
connect _061568_             B3  eco_entry0_read
connect _072872_             A1  eco_entry0_read
connect _072873_             A1  eco_entry0_read
connect spare_28_nand_1      A   _022444_
connect spare_28_nand_1      B   net76951
connect spare_28_nand_1      Y   eco_entry1_away
connect spare_27_ao21_2      A1  eco_entry1_away
connect spare_27_ao21_2      A2  spare_27_high
connect spare_27_ao21_2      B   eco_empty_copy
connect spare_27_ao21_2      Y   eco_entry1_read
connect _072887_             B1  eco_entry1_read
connect _071447_             B1  eco_entry1_read
connect _072888_             B1  eco_entry1_read
connect _072889_             B1  eco_entry1_read
connect _061323_             B1  eco_entry1_read
connect _061568_             A2  eco_entry1_read
connect _061568_             A3  eco_entry1_read
connect _072872_             B1  eco_entry1_read
connect _072873_             B1  eco_entry1_read
connect spare_33_nand_1      A   net76950
connect spare_33_nand_1      B   _002325_
connect spare_33_nand_1      Y   eco_entry2_away
connect spare_27_ao21_1      A1  eco_entry2_away
connect spare_27_ao21_1      A2  spare_27_high
connect spare_27_ao21_1      B   eco_empty_copy
connect spare_27_ao21_1      Y   eco_entry2_read
connect _072887_             C1  eco_entry2_read
connect _071447_             C1  eco_entry2_read
connect _072888_             C1  eco_entry2_read
connect _072889_             C1  eco_entry2_read
connect _061323_             C1  eco_entry2_read
connect _061568_             C2  eco_entry2_read
connect _072872_             C1  eco_entry2_read
connect _072873_             C1  eco_entry2_read
connect spare_33_nand_0      A   _022444_
connect spare_33_nand_0      B   net76950
connect spare_33_nand_0      Y   eco_entry3_away
connect spare_27_ao21_0      A1  eco_entry3_away
connect spare_27_ao21_0      A2  spare_27_high
connect spare_27_ao21_0      B   eco_empty_copy
connect spare_27_ao21_0      Y   eco_entry3_read
connect _073242_             A1  eco_entry3_read
connect _071460_             A1  eco_entry3_read
connect _073244_             A1  eco_entry3_read
connect _073246_             A1  eco_entry3_read
connect _065961_             B2  eco_entry3_read
connect _065961_             B3  eco_entry3_read
connect _065963_             B2  eco_entry3_read
connect _065963_             B3  eco_entry3_read
connect _077470_             A1  eco_entry3_read
connect _077472_             A1  eco_entry3_read
