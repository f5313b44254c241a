# Written by eco/drill/status_tag_plan.tcl from release 2.1's routed database for the status
# tag drill, with the spares used and the connections made. Each line moves one pin onto a
# net, and a net named eco_* is new. A used spare's distance is to the farthest cell that
# drives its inputs, in x plus y.
#
# used spare_28_nand_0      nand   40.8 um  cause bits 2:1 not both clear
# used spare_28_nor_0       nor    38.7 um  cause bit 0 set, bits 2:1 clear
# used spare_28_nand_1      nand   39.8 um  cause not JOB
# used spare_28_inv_0       inv    41.3 um  code bit 0
# used spare_28_ao21_0      ao21   36.4 um  code bits 2:1 clear
# used spare_28_ao21_1      ao21   35.2 um  code bit 0 set, bit 3 clear
# used spare_28_ao21_2      ao21   22.7 um  code BAD_HEADER, or FIFO not empty
connect spare_28_nand_0      A  _001290_
connect spare_28_nand_0      B  _001291_
connect spare_28_nand_0      Y  eco_cause_high
connect spare_28_nor_0       A  _001289_
connect spare_28_nor_0       B  eco_cause_high
connect spare_28_nor_0       Y  eco_cause_low
connect spare_28_nand_1      A  eco_cause_low
connect spare_28_nand_1      B  _001292_
connect spare_28_nand_1      Y  eco_cause_other
connect spare_28_inv_0       A  _001285_
connect spare_28_inv_0       Y  eco_code_first
connect spare_28_ao21_0      A1 _001286_
connect spare_28_ao21_0      A2 _001287_
connect spare_28_ao21_0      B  spare_28_low
connect spare_28_ao21_0      Y  eco_code_middle
connect spare_28_ao21_1      A1 eco_code_first
connect spare_28_ao21_1      A2 _001288_
connect spare_28_ao21_1      B  spare_28_low
connect spare_28_ao21_1      Y  eco_code_ends
connect spare_28_ao21_2      A1 eco_code_middle
connect spare_28_ao21_2      A2 eco_code_ends
connect spare_28_ao21_2      B  net87988
connect spare_28_ao21_2      Y  eco_no_tag
connect _075052_             B2 eco_cause_other
connect _075371_             B1 eco_cause_other
connect _075185_             B2 eco_cause_other
connect _075182_             B1 eco_cause_other
connect _069689_             B1 eco_cause_other
connect _069691_             B2 eco_cause_other
connect _075054_             B1 eco_cause_other
connect _075373_             A1 eco_cause_other
connect _075052_             B3 eco_no_tag
connect _075371_             B3 eco_no_tag
connect _075185_             B3 eco_no_tag
connect _075182_             B3 eco_no_tag
connect _069689_             B3 eco_no_tag
connect _069691_             B3 eco_no_tag
connect _075054_             B3 eco_no_tag
connect _075373_             A3 eco_no_tag
