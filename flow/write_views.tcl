# LIBRARIES
# One corner a session, because with several loaded the fast view takes the slow corner's
# clock-to-output. The SRAM has a typical view only, which serves every corner.
set corner [string toupper $::env(VIEW_CORNER)]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $library_dir/fakeram7_256x256.lib

# LAYOUT AND PARASITICS
read_db $::env(VIEW_LAYOUT).odb
read_spef $::env(VIEW_LAYOUT).spef

# CONSTRAINTS
# The port budgets count from the built tree. The copy of the constraints has no driving
# cell, so that no arc carries the delay of a driver outside the block.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(VIEW_LIBERTY)

# ABSTRACT
# The abstract does not depend on the corner, so only the session that is given a file
# name writes it.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
