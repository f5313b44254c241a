# Job tag on release 1.1: the spares used and the connections made, written by
# flow/eco_tag_plan.tcl from the release's routed database. Each line moves one pin
# onto a net; a net named eco_* is new.
#
# used spare_26_gate        enable  14.7 um  tag bits 0 to 3, take at a good JOB header
# used spare_26_flop_0      flop    14.7 um  u_stream_in.job_tag[0]
# used spare_26_flop_1      flop    14.7 um  u_stream_in.job_tag[1]
# used spare_26_flop_2      flop    14.7 um  u_stream_in.job_tag[2]
# used spare_26_flop_3      flop    14.7 um  u_stream_in.job_tag[3]
# used spare_27_gate        enable  25.5 um  tag bits 4 to 7, take at a good JOB header
# used spare_27_flop_0      flop    25.5 um  u_stream_in.job_tag[4]
# used spare_27_flop_1      flop    25.5 um  u_stream_in.job_tag[5]
# used spare_27_flop_2      flop    25.5 um  u_stream_in.job_tag[6]
# used spare_27_flop_3      flop    25.5 um  u_stream_in.job_tag[7]
# used spare_27_ao21_0      and2     9.7 um  tag bits clear
# used spare_27_ao21_1      and2     9.7 um  tag bits clear
# used spare_27_ao21_2      and2     9.7 um  tag bits clear
# used spare_27_nand_0      nand2    9.7 um  job type, bits 2:1 clear
# used spare_27_nor_0       nor2     9.7 um  job type, bit 0 set
# used spare_27_ao22_0      and_or2   9.7 um  JOB, or bits 23:16 clear
# used spare_27_nand_1      nand2    9.9 um  take, a JOB header parsed (inverted)
# used spare_27_nor_1       nor2     9.9 um  take, a copy for the tag gates
# used spare_27_buf         buf      8.3 um  H header select
# used spare_33_buf         buf     26.4 um  H header select, inverted
# used spare_28_ao22_0      and_or2  12.4 um  H header, bit 16
# used spare_28_ao22_1      and_or2  13.5 um  H header, bit 17
# used spare_33_ao22_0      and_or2  24.7 um  H header, bit 18
# used spare_33_ao22_1      and_or2  22.0 um  H header, bit 19
# used spare_27_ao22_1      and_or2  32.6 um  H header, bit 20
# used spare_29_ao22_0      and_or2  35.1 um  H header, bit 21
# used spare_29_ao22_1      and_or2  33.9 um  H header, bit 22
# used spare_18_ao22_0      and_or2  45.4 um  H header, bit 23
# used spare_28_nor_0       nor2    14.7 um  REFUSED code, bits 0 and 2
# used spare_28_nand_0      nand2   14.7 um  REFUSED code, bits 1 and 3
# used spare_28_nor_1       nor2    14.7 um  REFUSED behind an empty FIFO
# used spare_28_ao21_0      and2    14.7 um  REFUSED behind an empty FIFO
# used spare_28_buf         buf     14.7 um  REFUSED behind an empty FIFO
# used spare_28_ao21_1      and_or   9.9 um  REFUSED word, bit 16
# used spare_28_ao21_2      and_or  11.7 um  REFUSED word, bit 17
# used spare_28_ao21_3      and_or  11.4 um  REFUSED word, bit 18
# used spare_33_nand_0      nand2   20.2 um  REFUSED word, bit 19
# used spare_33_ao21_0      and2    13.3 um  REFUSED word, bit 19
# used spare_33_ao21_1      and_or  25.8 um  REFUSED word, bit 20
# used spare_33_nand_1      nand2   28.3 um  REFUSED word, bit 21
# used spare_33_ao21_2      and2    18.8 um  REFUSED word, bit 21
# used spare_29_nand_0      nand2   34.0 um  REFUSED word, bit 22
# used spare_29_ao21_0      and2    23.1 um  REFUSED word, bit 22
# used spare_29_nand_1      nand2   35.4 um  REFUSED word, bit 23
# used spare_29_ao21_1      and2    23.7 um  REFUSED word, bit 23
# used spare_28_inv_0       inv_strong   0.3 um  job_tag[6], to the outputs
# used spare_27_inv_0       inv_strong   1.4 um  job_tag[1], to the outputs
# used spare_27_inv_1       inv_strong   5.2 um  job_tag[0], to the outputs
# used spare_28_inv_1       inv_strong  11.8 um  job_tag[7], to the outputs
# used spare_33_inv_0       inv_strong  23.7 um  job_tag[5], to the outputs
# used spare_26_inv_0       inv_strong  25.8 um  job_tag[4], to the outputs
# used spare_27_xor_0       inv_strong   9.4 um  job_tag[2], to the outputs
# used spare_33_inv_1       inv_strong  31.4 um  job_tag[3], to the outputs
connect spare_26_gate        ENA  eco_take_gates
connect spare_26_flop_0      D    _028684_
connect spare_26_flop_1      D    _028685_
connect spare_26_flop_2      D    _028686_
connect spare_26_flop_3      D    _028687_
connect spare_27_gate        ENA  eco_take_gates
connect spare_27_flop_0      D    _028688_
connect spare_27_flop_1      D    _028689_
connect spare_27_flop_2      D    _028690_
connect spare_27_flop_3      D    _028691_
connect _055348_             B    spare_27_high
connect _055348_             C    spare_27_high
connect _055348_             D    spare_27_high
connect _055346_             A    spare_27_high
connect spare_27_ao21_0      A1   _002339_
connect spare_27_ao21_0      A2   _002340_
connect spare_27_ao21_0      B    spare_27_low
connect spare_27_ao21_0      Y    eco_tag_clear_low
connect spare_27_ao21_1      A1   _002341_
connect spare_27_ao21_1      A2   _002346_
connect spare_27_ao21_1      B    spare_27_low
connect spare_27_ao21_1      Y    eco_tag_clear_high
connect spare_27_ao21_2      A1   eco_tag_clear_low
connect spare_27_ao21_2      A2   eco_tag_clear_high
connect spare_27_ao21_2      B    spare_27_low
connect spare_27_ao21_2      Y    eco_tag_clear_four
connect spare_27_nand_0      A    _002324_
connect spare_27_nand_0      B    _002325_
connect spare_27_nand_0      Y    eco_type_high
connect spare_27_nor_0       A    eco_type_high
connect spare_27_nor_0       B    _002323_
connect spare_27_nor_0       Y    eco_type_part
connect spare_27_ao22_0      A1   eco_tag_clear_four
connect spare_27_ao22_0      A2   _019164_
connect spare_27_ao22_0      B1   eco_type_part
connect spare_27_ao22_0      B2   _002326_
connect spare_27_ao22_0      Y    eco_tag_allowed
connect _055346_             E    eco_tag_allowed
connect spare_27_nand_1      A    _019234_
connect spare_27_nand_1      B    eco_type_part
connect spare_27_nand_1      Y    eco_take_job
connect spare_27_nor_1       A    _019862_
connect spare_27_nor_1       B    eco_take_job
connect spare_27_nor_1       Y    eco_take_gates
connect spare_27_buf         A    u_scheduler.out_header_copy\[0\]
connect spare_27_buf         Y    eco_header_select
connect spare_33_buf         A    _009353_
connect spare_33_buf         Y    eco_header_clear
connect spare_28_ao22_0      A1   _020571_
connect spare_28_ao22_0      A2   eco_header_clear
connect spare_28_ao22_0      B1   eco_header_select
connect spare_28_ao22_0      B2   eco_tag_0
connect spare_28_ao22_0      Y    eco_header_16
connect u_stream_out.g_entry\[0\].data\[16\]$_DFF_P_ D    eco_header_16
connect u_stream_out.g_entry\[1\].data\[16\]$_DFF_P_ D    eco_header_16
connect u_stream_out.g_entry\[2\].data\[16\]$_DFF_P_ D    eco_header_16
connect u_stream_out.g_entry\[3\].data\[16\]$_DFF_P_ D    eco_header_16
connect spare_28_ao22_1      A1   _020573_
connect spare_28_ao22_1      A2   eco_header_clear
connect spare_28_ao22_1      B1   eco_header_select
connect spare_28_ao22_1      B2   eco_tag_1
connect spare_28_ao22_1      Y    eco_header_17
connect u_stream_out.g_entry\[0\].data\[17\]$_DFF_P_ D    eco_header_17
connect u_stream_out.g_entry\[1\].data\[17\]$_DFF_P_ D    eco_header_17
connect u_stream_out.g_entry\[2\].data\[17\]$_DFF_P_ D    eco_header_17
connect u_stream_out.g_entry\[3\].data\[17\]$_DFF_P_ D    eco_header_17
connect spare_33_ao22_0      A1   _020575_
connect spare_33_ao22_0      A2   eco_header_clear
connect spare_33_ao22_0      B1   eco_header_select
connect spare_33_ao22_0      B2   eco_tag_2
connect spare_33_ao22_0      Y    eco_header_18
connect u_stream_out.g_entry\[0\].data\[18\]$_DFF_P_ D    eco_header_18
connect u_stream_out.g_entry\[1\].data\[18\]$_DFF_P_ D    eco_header_18
connect u_stream_out.g_entry\[2\].data\[18\]$_DFF_P_ D    eco_header_18
connect u_stream_out.g_entry\[3\].data\[18\]$_DFF_P_ D    eco_header_18
connect spare_33_ao22_1      A1   _020577_
connect spare_33_ao22_1      A2   eco_header_clear
connect spare_33_ao22_1      B1   eco_header_select
connect spare_33_ao22_1      B2   eco_tag_3
connect spare_33_ao22_1      Y    eco_header_19
connect u_stream_out.g_entry\[0\].data\[19\]$_DFF_P_ D    eco_header_19
connect u_stream_out.g_entry\[1\].data\[19\]$_DFF_P_ D    eco_header_19
connect u_stream_out.g_entry\[2\].data\[19\]$_DFF_P_ D    eco_header_19
connect u_stream_out.g_entry\[3\].data\[19\]$_DFF_P_ D    eco_header_19
connect spare_27_ao22_1      A1   _020579_
connect spare_27_ao22_1      A2   eco_header_clear
connect spare_27_ao22_1      B1   eco_header_select
connect spare_27_ao22_1      B2   eco_tag_4
connect spare_27_ao22_1      Y    eco_header_20
connect u_stream_out.g_entry\[0\].data\[20\]$_DFF_P_ D    eco_header_20
connect u_stream_out.g_entry\[1\].data\[20\]$_DFF_P_ D    eco_header_20
connect u_stream_out.g_entry\[2\].data\[20\]$_DFF_P_ D    eco_header_20
connect u_stream_out.g_entry\[3\].data\[20\]$_DFF_P_ D    eco_header_20
connect spare_29_ao22_0      A1   _020581_
connect spare_29_ao22_0      A2   eco_header_clear
connect spare_29_ao22_0      B1   eco_header_select
connect spare_29_ao22_0      B2   eco_tag_5
connect spare_29_ao22_0      Y    eco_header_21
connect u_stream_out.g_entry\[0\].data\[21\]$_DFF_P_ D    eco_header_21
connect u_stream_out.g_entry\[1\].data\[21\]$_DFF_P_ D    eco_header_21
connect u_stream_out.g_entry\[2\].data\[21\]$_DFF_P_ D    eco_header_21
connect u_stream_out.g_entry\[3\].data\[21\]$_DFF_P_ D    eco_header_21
connect spare_29_ao22_1      A1   _020583_
connect spare_29_ao22_1      A2   eco_header_clear
connect spare_29_ao22_1      B1   eco_header_select
connect spare_29_ao22_1      B2   eco_tag_6
connect spare_29_ao22_1      Y    eco_header_22
connect u_stream_out.g_entry\[0\].data\[22\]$_DFF_P_ D    eco_header_22
connect u_stream_out.g_entry\[1\].data\[22\]$_DFF_P_ D    eco_header_22
connect u_stream_out.g_entry\[2\].data\[22\]$_DFF_P_ D    eco_header_22
connect u_stream_out.g_entry\[3\].data\[22\]$_DFF_P_ D    eco_header_22
connect spare_18_ao22_0      A1   _020585_
connect spare_18_ao22_0      A2   eco_header_clear
connect spare_18_ao22_0      B1   eco_header_select
connect spare_18_ao22_0      B2   eco_tag_7
connect spare_18_ao22_0      Y    eco_header_23
connect u_stream_out.g_entry\[0\].data\[23\]$_DFF_P_ D    eco_header_23
connect u_stream_out.g_entry\[1\].data\[23\]$_DFF_P_ D    eco_header_23
connect u_stream_out.g_entry\[2\].data\[23\]$_DFF_P_ D    eco_header_23
connect u_stream_out.g_entry\[3\].data\[23\]$_DFF_P_ D    eco_header_23
connect spare_28_nor_0       A    _001285_
connect spare_28_nor_0       B    _001287_
connect spare_28_nor_0       Y    eco_code_set
connect spare_28_nand_0      A    _001286_
connect spare_28_nand_0      B    _001288_
connect spare_28_nand_0      Y    eco_code_clear
connect spare_28_nor_1       A    eco_code_clear
connect spare_28_nor_1       B    _009342_
connect spare_28_nor_1       Y    eco_empty_clear
connect spare_28_ao21_0      A1   eco_code_set
connect spare_28_ao21_0      A2   eco_empty_clear
connect spare_28_ao21_0      B    spare_28_low
connect spare_28_ao21_0      Y    eco_refused_select
connect spare_28_buf         A    eco_refused_select
connect spare_28_buf         Y    eco_refused_word
connect spare_28_ao21_1      A1   eco_refused_word
connect spare_28_ao21_1      A2   eco_tag_0
connect spare_28_ao21_1      B    _016482_
connect spare_28_ao21_1      Y    eco_status_16
connect _052681_             A1   eco_status_16
connect spare_28_ao21_2      A1   eco_refused_word
connect spare_28_ao21_2      A2   eco_tag_1
connect spare_28_ao21_2      B    _016486_
connect spare_28_ao21_2      Y    eco_status_17
connect _052685_             A2   eco_status_17
connect _052685_             A3   eco_status_17
connect spare_28_ao21_3      A1   eco_refused_word
connect spare_28_ao21_3      A2   eco_tag_2
connect spare_28_ao21_3      B    _016490_
connect spare_28_ao21_3      Y    eco_status_18
connect _052689_             A2   eco_status_18
connect _052689_             A3   eco_status_18
connect spare_33_nand_0      A    eco_refused_word
connect spare_33_nand_0      B    eco_tag_3
connect spare_33_nand_0      Y    eco_status_tag_19
connect spare_33_ao21_0      A1   _016493_
connect spare_33_ao21_0      A2   eco_status_tag_19
connect spare_33_ao21_0      B    spare_33_low
connect spare_33_ao21_0      Y    eco_status_19
connect _052701_             A2   eco_status_19
connect spare_33_ao21_1      A1   eco_refused_word
connect spare_33_ao21_1      A2   eco_tag_4
connect spare_33_ao21_1      B    _016502_
connect spare_33_ao21_1      Y    eco_status_20
connect _052705_             A2   eco_status_20
connect _052705_             A3   eco_status_20
connect spare_33_nand_1      A    eco_refused_word
connect spare_33_nand_1      B    eco_tag_5
connect spare_33_nand_1      Y    eco_status_tag_21
connect spare_33_ao21_2      A1   _016505_
connect spare_33_ao21_2      A2   eco_status_tag_21
connect spare_33_ao21_2      B    spare_33_low
connect spare_33_ao21_2      Y    eco_status_21
connect _052708_             A2   eco_status_21
connect spare_29_nand_0      A    eco_refused_word
connect spare_29_nand_0      B    eco_tag_6
connect spare_29_nand_0      Y    eco_status_tag_22
connect spare_29_ao21_0      A1   _016508_
connect spare_29_ao21_0      A2   eco_status_tag_22
connect spare_29_ao21_0      B    spare_29_low
connect spare_29_ao21_0      Y    eco_status_22
connect _052716_             A2   eco_status_22
connect spare_29_nand_1      A    eco_refused_word
connect spare_29_nand_1      B    eco_tag_7
connect spare_29_nand_1      Y    eco_status_tag_23
connect spare_29_ao21_1      A1   _016516_
connect spare_29_ao21_1      A2   eco_status_tag_23
connect spare_29_ao21_1      B    spare_29_low
connect spare_29_ao21_1      Y    eco_status_23
connect _052719_             A2   eco_status_23
connect spare_28_inv_0       A    spare_27_flop_2_QN
connect spare_28_inv_0       Y    eco_tag_6
connect spare_27_inv_0       A    spare_26_flop_1_QN
connect spare_27_inv_0       Y    eco_tag_1
connect spare_27_inv_1       A    spare_26_flop_0_QN
connect spare_27_inv_1       Y    eco_tag_0
connect spare_28_inv_1       A    spare_27_flop_3_QN
connect spare_28_inv_1       Y    eco_tag_7
connect spare_33_inv_0       A    spare_27_flop_1_QN
connect spare_33_inv_0       Y    eco_tag_5
connect spare_26_inv_0       A    spare_27_flop_0_QN
connect spare_26_inv_0       Y    eco_tag_4
connect spare_27_xor_0       A    spare_26_flop_2_QN
connect spare_27_xor_0       B    spare_27_high
connect spare_27_xor_0       Y    eco_tag_2
connect spare_33_inv_1       A    spare_26_flop_3_QN
connect spare_33_inv_1       Y    eco_tag_3
