# Job tag on release 1.1: the spares used and the connections made, written by
# flow/eco_tag_plan.tcl from the release's routed database. Each line moves one pin
# onto a net; a net named eco_* is new.
#
# used spare_26_gate        enable  14.7 um  tag bits 0 to 3, take at a good JOB header
# used spare_26_flop_0      flop    14.7 um  job_tag[0]
# used spare_26_flop_1      flop    14.7 um  job_tag[1]
# used spare_26_flop_2      flop    14.7 um  job_tag[2]
# used spare_26_flop_3      flop    14.7 um  job_tag[3]
# used spare_27_gate        enable  25.5 um  tag bits 4 to 7, take at a good JOB header
# used spare_27_flop_0      flop    25.5 um  job_tag[4]
# used spare_27_flop_1      flop    25.5 um  job_tag[5]
# used spare_27_flop_2      flop    25.5 um  job_tag[6]
# used spare_27_flop_3      flop    25.5 um  job_tag[7]
# used spare_26_inv_0       inv      7.8 um  job_tag[0]
# used spare_26_inv_1       inv      1.1 um  job_tag[1]
# used spare_26_xor_0       inv      0.2 um  job_tag[2]
# used spare_26_xor_1       inv      1.6 um  job_tag[3]
# used spare_27_inv_0       inv     31.5 um  job_tag[4]
# used spare_27_inv_1       inv      0.7 um  job_tag[5]
# used spare_27_xor_0       inv      0.7 um  job_tag[6]
# used spare_27_xor_1       inv      1.9 um  job_tag[7]
# used spare_27_nand_0      nand2   11.5 um  job type, bits 1:0
# used spare_27_nand_1      nand2   14.7 um  job type, bits 3:2
# used spare_27_nor_0       nor2     0.1 um  job type
# used spare_26_ao21_0      or2     14.3 um  reserved check, bit 16
# used spare_27_ao21_0      or2     14.5 um  reserved check, bit 17
# used spare_27_ao21_1      or2     14.6 um  reserved check, bit 18
# used spare_26_ao21_1      or2     18.2 um  reserved check, bit 19
# used spare_27_ao21_2      or2     13.9 um  reserved check, bit 20
# used spare_26_ao21_2      or2     18.5 um  reserved check, bit 21
# used spare_26_ao21_3      or2     10.5 um  reserved check, bit 22
# used spare_26_ao22_0      or2     11.5 um  reserved check, bit 23
# used spare_27_ao21_3      and_or  13.1 um  H header, bit 16
# used spare_27_ao22_0      and_or  13.1 um  H header, bit 17
# used spare_27_ao22_1      and_or  12.2 um  H header, bit 18
# used spare_33_ao21_0      and_or  24.3 um  H header, bit 19
# used spare_33_ao21_1      and_or  23.2 um  H header, bit 20
# used spare_28_ao21_0      and_or  20.5 um  H header, bit 21
# used spare_28_ao21_1      and_or  20.3 um  H header, bit 22
# used spare_28_ao21_2      and_or  20.6 um  H header, bit 23
# used spare_27_nor_1       nor2    19.5 um  status select
# used spare_33_nor_0       nor2    25.7 um  REFUSED code, bits 0 and 2
# used spare_33_nand_0      nand2   17.4 um  status select
# used spare_33_nand_1      nand2   23.9 um  REFUSED code, bits 1 and 3
# used spare_28_nand_0      nand2   30.7 um  status select
# used spare_33_nor_1       nor2     0.6 um  status select
# used spare_28_inv_0       inv      0.2 um  status select
# used spare_28_ao21_3      and2    17.2 um  REFUSED word taken
# used spare_28_ao22_0      and_or  21.3 um  REFUSED word, bit 16
# used spare_28_ao22_1      and_or  22.0 um  REFUSED word, bit 17
# used spare_33_ao21_2      and_or  23.8 um  REFUSED word, bit 18
# used spare_33_ao21_3      and_or  24.3 um  REFUSED word, bit 19
# used spare_33_ao22_0      and_or  24.9 um  REFUSED word, bit 20
# used spare_33_ao22_1      and_or  26.3 um  REFUSED word, bit 21
# used spare_18_ao21_0      and_or  40.7 um  REFUSED word, bit 22
# used spare_18_ao21_1      and_or  40.7 um  REFUSED word, bit 23
connect spare_26_gate        ENA  _020884_
connect spare_26_flop_0      D    _028684_
connect spare_26_flop_1      D    _028685_
connect spare_26_flop_2      D    _028686_
connect spare_26_flop_3      D    _028687_
connect spare_27_gate        ENA  _020884_
connect spare_27_flop_0      D    _028688_
connect spare_27_flop_1      D    _028689_
connect spare_27_flop_2      D    _028690_
connect spare_27_flop_3      D    _028691_
connect spare_26_inv_0       A    spare_26_flop_0_QN
connect spare_26_inv_0       Y    eco_tag_0
connect spare_26_inv_1       A    spare_26_flop_1_QN
connect spare_26_inv_1       Y    eco_tag_1
connect spare_26_xor_0       A    spare_26_flop_2_QN
connect spare_26_xor_0       B    spare_26_high
connect spare_26_xor_0       Y    eco_tag_2
connect spare_26_xor_1       A    spare_26_flop_3_QN
connect spare_26_xor_1       B    spare_26_high
connect spare_26_xor_1       Y    eco_tag_3
connect spare_27_inv_0       A    spare_27_flop_0_QN
connect spare_27_inv_0       Y    eco_tag_4
connect spare_27_inv_1       A    spare_27_flop_1_QN
connect spare_27_inv_1       Y    eco_tag_5
connect spare_27_xor_0       A    spare_27_flop_2_QN
connect spare_27_xor_0       B    spare_27_high
connect spare_27_xor_0       Y    eco_tag_6
connect spare_27_xor_1       A    spare_27_flop_3_QN
connect spare_27_xor_1       B    spare_27_high
connect spare_27_xor_1       Y    eco_tag_7
connect spare_27_nand_0      A    _019142_
connect spare_27_nand_0      B    _002324_
connect spare_27_nand_0      Y    eco_type_low
connect spare_27_nand_1      A    _002325_
connect spare_27_nand_1      B    _002326_
connect spare_27_nand_1      Y    eco_type_high
connect spare_27_nor_0       A    eco_type_low
connect spare_27_nor_0       B    eco_type_high
connect spare_27_nor_0       Y    eco_type_job
connect spare_26_ao21_0      A1   _002339_
connect spare_26_ao21_0      A2   _002339_
connect spare_26_ao21_0      B    eco_type_job
connect spare_26_ao21_0      Y    eco_reserved_16
connect _055348_             B    eco_reserved_16
connect spare_27_ao21_0      A1   _002340_
connect spare_27_ao21_0      A2   _002340_
connect spare_27_ao21_0      B    eco_type_job
connect spare_27_ao21_0      Y    eco_reserved_17
connect _055348_             C    eco_reserved_17
connect spare_27_ao21_1      A1   _002341_
connect spare_27_ao21_1      A2   _002341_
connect spare_27_ao21_1      B    eco_type_job
connect spare_27_ao21_1      Y    eco_reserved_18
connect _055348_             D    eco_reserved_18
connect spare_26_ao21_1      A1   _002342_
connect spare_26_ao21_1      A2   _002342_
connect spare_26_ao21_1      B    eco_type_job
connect spare_26_ao21_1      Y    eco_reserved_19
connect _055345_             A    eco_reserved_19
connect spare_27_ao21_2      A1   _002343_
connect spare_27_ao21_2      A2   _002343_
connect spare_27_ao21_2      B    eco_type_job
connect spare_27_ao21_2      Y    eco_reserved_20
connect _055345_             B    eco_reserved_20
connect spare_26_ao21_2      A1   _002344_
connect spare_26_ao21_2      A2   _002344_
connect spare_26_ao21_2      B    eco_type_job
connect spare_26_ao21_2      Y    eco_reserved_21
connect _055345_             C    eco_reserved_21
connect spare_26_ao21_3      A1   _002345_
connect spare_26_ao21_3      A2   _002345_
connect spare_26_ao21_3      B    eco_type_job
connect spare_26_ao21_3      Y    eco_reserved_22
connect _055345_             D    eco_reserved_22
connect spare_26_ao22_0      A1   _002346_
connect spare_26_ao22_0      A2   _002346_
connect spare_26_ao22_0      B1   eco_type_job
connect spare_26_ao22_0      B2   spare_26_high
connect spare_26_ao22_0      Y    eco_reserved_23
connect _055346_             E    eco_reserved_23
connect spare_27_ao21_3      A1   u_scheduler.out_header_copy\[0\]
connect spare_27_ao21_3      A2   eco_tag_0
connect spare_27_ao21_3      B    _020572_
connect spare_27_ao21_3      Y    eco_header_16
connect u_stream_out.g_entry\[0\].data\[16\]$_DFF_P_ D    eco_header_16
connect u_stream_out.g_entry\[1\].data\[16\]$_DFF_P_ D    eco_header_16
connect u_stream_out.g_entry\[2\].data\[16\]$_DFF_P_ D    eco_header_16
connect u_stream_out.g_entry\[3\].data\[16\]$_DFF_P_ D    eco_header_16
connect spare_27_ao22_0      A1   u_scheduler.out_header_copy\[0\]
connect spare_27_ao22_0      A2   eco_tag_1
connect spare_27_ao22_0      B1   _020574_
connect spare_27_ao22_0      B2   spare_27_high
connect spare_27_ao22_0      Y    eco_header_17
connect u_stream_out.g_entry\[0\].data\[17\]$_DFF_P_ D    eco_header_17
connect u_stream_out.g_entry\[1\].data\[17\]$_DFF_P_ D    eco_header_17
connect u_stream_out.g_entry\[2\].data\[17\]$_DFF_P_ D    eco_header_17
connect u_stream_out.g_entry\[3\].data\[17\]$_DFF_P_ D    eco_header_17
connect spare_27_ao22_1      A1   u_scheduler.out_header_copy\[0\]
connect spare_27_ao22_1      A2   eco_tag_2
connect spare_27_ao22_1      B1   _020576_
connect spare_27_ao22_1      B2   spare_27_high
connect spare_27_ao22_1      Y    eco_header_18
connect u_stream_out.g_entry\[0\].data\[18\]$_DFF_P_ D    eco_header_18
connect u_stream_out.g_entry\[1\].data\[18\]$_DFF_P_ D    eco_header_18
connect u_stream_out.g_entry\[2\].data\[18\]$_DFF_P_ D    eco_header_18
connect u_stream_out.g_entry\[3\].data\[18\]$_DFF_P_ D    eco_header_18
connect spare_33_ao21_0      A1   u_scheduler.out_header_copy\[0\]
connect spare_33_ao21_0      A2   eco_tag_3
connect spare_33_ao21_0      B    _020578_
connect spare_33_ao21_0      Y    eco_header_19
connect u_stream_out.g_entry\[0\].data\[19\]$_DFF_P_ D    eco_header_19
connect u_stream_out.g_entry\[1\].data\[19\]$_DFF_P_ D    eco_header_19
connect u_stream_out.g_entry\[2\].data\[19\]$_DFF_P_ D    eco_header_19
connect u_stream_out.g_entry\[3\].data\[19\]$_DFF_P_ D    eco_header_19
connect spare_33_ao21_1      A1   u_scheduler.out_header_copy\[0\]
connect spare_33_ao21_1      A2   eco_tag_4
connect spare_33_ao21_1      B    _020580_
connect spare_33_ao21_1      Y    eco_header_20
connect u_stream_out.g_entry\[0\].data\[20\]$_DFF_P_ D    eco_header_20
connect u_stream_out.g_entry\[1\].data\[20\]$_DFF_P_ D    eco_header_20
connect u_stream_out.g_entry\[2\].data\[20\]$_DFF_P_ D    eco_header_20
connect u_stream_out.g_entry\[3\].data\[20\]$_DFF_P_ D    eco_header_20
connect spare_28_ao21_0      A1   u_scheduler.out_header_copy\[0\]
connect spare_28_ao21_0      A2   eco_tag_5
connect spare_28_ao21_0      B    _020582_
connect spare_28_ao21_0      Y    eco_header_21
connect u_stream_out.g_entry\[0\].data\[21\]$_DFF_P_ D    eco_header_21
connect u_stream_out.g_entry\[1\].data\[21\]$_DFF_P_ D    eco_header_21
connect u_stream_out.g_entry\[2\].data\[21\]$_DFF_P_ D    eco_header_21
connect u_stream_out.g_entry\[3\].data\[21\]$_DFF_P_ D    eco_header_21
connect spare_28_ao21_1      A1   u_scheduler.out_header_copy\[0\]
connect spare_28_ao21_1      A2   eco_tag_6
connect spare_28_ao21_1      B    _020584_
connect spare_28_ao21_1      Y    eco_header_22
connect u_stream_out.g_entry\[0\].data\[22\]$_DFF_P_ D    eco_header_22
connect u_stream_out.g_entry\[1\].data\[22\]$_DFF_P_ D    eco_header_22
connect u_stream_out.g_entry\[2\].data\[22\]$_DFF_P_ D    eco_header_22
connect u_stream_out.g_entry\[3\].data\[22\]$_DFF_P_ D    eco_header_22
connect spare_28_ao21_2      A1   u_scheduler.out_header_copy\[0\]
connect spare_28_ao21_2      A2   eco_tag_7
connect spare_28_ao21_2      B    _020586_
connect spare_28_ao21_2      Y    eco_header_23
connect u_stream_out.g_entry\[0\].data\[23\]$_DFF_P_ D    eco_header_23
connect u_stream_out.g_entry\[1\].data\[23\]$_DFF_P_ D    eco_header_23
connect u_stream_out.g_entry\[2\].data\[23\]$_DFF_P_ D    eco_header_23
connect u_stream_out.g_entry\[3\].data\[23\]$_DFF_P_ D    eco_header_23
connect spare_27_nor_1       A    _009344_
connect spare_27_nor_1       B    _009342_
connect spare_27_nor_1       Y    eco_status_ready
connect spare_33_nor_0       A    _001285_
connect spare_33_nor_0       B    _001287_
connect spare_33_nor_0       Y    eco_code_set
connect spare_33_nand_0      A    _009343_
connect spare_33_nand_0      B    _009341_
connect spare_33_nand_0      Y    eco_output_busy
connect spare_33_nand_1      A    _001286_
connect spare_33_nand_1      B    _001288_
connect spare_33_nand_1      Y    eco_code_clear
connect spare_28_nand_0      A    eco_status_ready
connect spare_28_nand_0      B    eco_code_set
connect spare_28_nand_0      Y    eco_select_low
connect spare_33_nor_1       A    eco_output_busy
connect spare_33_nor_1       B    eco_code_clear
connect spare_33_nor_1       Y    eco_select_high
connect spare_28_inv_0       A    eco_select_low
connect spare_28_inv_0       Y    eco_select_set
connect spare_28_ao21_3      A1   eco_select_set
connect spare_28_ao21_3      A2   eco_select_high
connect spare_28_ao21_3      B    spare_28_low
connect spare_28_ao21_3      Y    eco_refused_taken
connect spare_28_ao22_0      A1   eco_refused_taken
connect spare_28_ao22_0      A2   eco_tag_0
connect spare_28_ao22_0      B1   _016483_
connect spare_28_ao22_0      B2   spare_28_high
connect spare_28_ao22_0      Y    eco_status_16
connect u_stream_out.out_word\[16\]$_DFFE_PP_ D    eco_status_16
connect spare_28_ao22_1      A1   eco_refused_taken
connect spare_28_ao22_1      A2   eco_tag_1
connect spare_28_ao22_1      B1   _016487_
connect spare_28_ao22_1      B2   spare_28_high
connect spare_28_ao22_1      Y    eco_status_17
connect u_stream_out.out_word\[17\]$_DFFE_PP_ D    eco_status_17
connect spare_33_ao21_2      A1   eco_refused_taken
connect spare_33_ao21_2      A2   eco_tag_2
connect spare_33_ao21_2      B    _016491_
connect spare_33_ao21_2      Y    eco_status_18
connect u_stream_out.out_word\[18\]$_DFFE_PP_ D    eco_status_18
connect spare_33_ao21_3      A1   eco_refused_taken
connect spare_33_ao21_3      A2   eco_tag_3
connect spare_33_ao21_3      B    _016499_
connect spare_33_ao21_3      Y    eco_status_19
connect u_stream_out.out_word\[19\]$_DFFE_PP_ D    eco_status_19
connect spare_33_ao22_0      A1   eco_refused_taken
connect spare_33_ao22_0      A2   eco_tag_4
connect spare_33_ao22_0      B1   _016503_
connect spare_33_ao22_0      B2   spare_33_high
connect spare_33_ao22_0      Y    eco_status_20
connect u_stream_out.out_word\[20\]$_DFFE_PP_ D    eco_status_20
connect spare_33_ao22_1      A1   eco_refused_taken
connect spare_33_ao22_1      A2   eco_tag_5
connect spare_33_ao22_1      B1   _016506_
connect spare_33_ao22_1      B2   spare_33_high
connect spare_33_ao22_1      Y    eco_status_21
connect u_stream_out.out_word\[21\]$_DFFE_PP_ D    eco_status_21
connect spare_18_ao21_0      A1   eco_refused_taken
connect spare_18_ao21_0      A2   eco_tag_6
connect spare_18_ao21_0      B    _016514_
connect spare_18_ao21_0      Y    eco_status_22
connect u_stream_out.out_word\[22\]$_DFFE_PP_ D    eco_status_22
connect spare_18_ao21_1      A1   eco_refused_taken
connect spare_18_ao21_1      A2   eco_tag_7
connect spare_18_ao21_1      B    _016517_
connect spare_18_ao21_1      Y    eco_status_23
connect u_stream_out.out_word\[23\]$_DFFE_PP_ D    eco_status_23
