# Written by eco/drill/status_tag_plan.tcl from release 2.0's routed database for the status
# tag drill, with the spares used and the connections made. Each line moves one pin onto a
# net, and a net named eco_* is new. A used spare's distance is to the farthest cell that
# drives its inputs, in x plus y.
#
# used spare_27_nand_0      nand   16.0 um  cause bits 2:1 not both clear
# used spare_27_nor_0       nor    13.6 um  cause bit 0 set, bits 2:1 clear
# used spare_27_nand_1      nand   14.9 um  cause not JOB
# used spare_27_inv_0       inv    15.4 um  code bit 0
# used spare_27_ao21_0      ao21   12.2 um  code bits 2:1 clear
# used spare_27_ao21_1      ao21   11.1 um  code bit 0 set, bit 3 clear
# used spare_27_ao21_2      ao21   41.9 um  code BAD_HEADER, or FIFO not empty
connect spare_27_nand_0      A  _001290_
connect spare_27_nand_0      B  _001291_
connect spare_27_nand_0      Y  eco_cause_high
connect spare_27_nor_0       A  _001289_
connect spare_27_nor_0       B  eco_cause_high
connect spare_27_nor_0       Y  eco_cause_low
connect spare_27_nand_1      A  eco_cause_low
connect spare_27_nand_1      B  _001292_
connect spare_27_nand_1      Y  eco_cause_other
connect spare_27_inv_0       A  _001285_
connect spare_27_inv_0       Y  eco_code_first
connect spare_27_ao21_0      A1 _001286_
connect spare_27_ao21_0      A2 _001287_
connect spare_27_ao21_0      B  spare_27_low
connect spare_27_ao21_0      Y  eco_code_middle
connect spare_27_ao21_1      A1 eco_code_first
connect spare_27_ao21_1      A2 _001288_
connect spare_27_ao21_1      B  spare_27_low
connect spare_27_ao21_1      Y  eco_code_ends
connect spare_27_ao21_2      A1 eco_code_middle
connect spare_27_ao21_2      A2 eco_code_ends
connect spare_27_ao21_2      B  net77023
connect spare_27_ao21_2      Y  eco_no_tag
connect _073242_             B1 eco_cause_other
connect _071460_             B1 eco_cause_other
connect _073244_             B1 eco_cause_other
connect _073246_             B1 eco_cause_other
connect _065961_             A1 eco_cause_other
connect _065963_             A1 eco_cause_other
connect _077470_             B1 eco_cause_other
connect _077472_             B1 eco_cause_other
connect _073242_             B3 eco_no_tag
connect _071460_             B3 eco_no_tag
connect _073244_             B3 eco_no_tag
connect _073246_             B3 eco_no_tag
connect _065961_             A3 eco_no_tag
connect _065963_             A3 eco_no_tag
connect _077470_             B3 eco_no_tag
connect _077472_             B3 eco_no_tag
