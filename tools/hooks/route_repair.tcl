# ROUTED TIMING REPAIR
# laypnr's repair on extracted parasitics of the routed block, with new wires for the cells that
# it changes, run after detailed routing as the last step of the layout. On the eleventh layout
# at 667 ps it took setup at SS from -22.1 ps (61.4 ps in all) to -3.7 ps in 34 s, with hold at
# +12.2 ps. The margins are those of the flow's repairs (10 ps each), which the flow does not
# pass to this step.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -more_rounds -all_gains -rounds 6 -setup_margin 10 -hold_margin 10 \
    -extract_args [list -ext_model_file $rules]

# The SLVT cells that keep ample slack go back to LVT, on the repaired block's extraction.
source [file join [file dirname [info script]] .. .. flow vt_recovery.tcl]
