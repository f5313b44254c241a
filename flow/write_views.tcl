# LIBRARIES
source [file dirname [info script]]/views_libraries.tcl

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
    set lef $::env(VIEW_LEF)
    write_abstract_lef -bloat_occupied_layers $lef.full

    # The writer blocks every layer in use over the whole outline, M8 and M9 too, where the
    # block has only its supply straps. Those two layers are taken out of the obstructions
    # so that the chip can route and join its grid between and over the straps, which stay
    # as pins.
    set input [open $lef.full r]
    set output [open $lef w]
    set in_obstruction 0
    set skip 0
    while {[gets $input line] >= 0} {
        set words [string map {; ""} [string trim $line]]
        if {$words eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $words eq "END"} {
            set in_obstruction 0
            set skip 0
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set skip [expr {[lindex $words 1] in {M8 M9}}]
        }
        if {!$skip} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $lef.full
}
