# Written by eco/drill/empty_copy_plan.tcl from release 2.0's routed database for the
# empty copy drill, with the spares used and the connections made. Each line moves one pin
# onto a net. A used spare's distance is to the farthest cell that it drives or that
# drives it, in x plus y.
#
# used spare_28_gate        gate    5.2 um  enable tied high
# used spare_28_flop_0      flop   38.7 um  u_stream_out.tag_empty_copy
connect spare_28_gate        ENA spare_28_high
connect spare_28_flop_0      D   net85630
connect _047864_             C   spare_28_flop_0_QN
