# LIBRARIES
source [file dirname [info script]]/views_libraries.tcl

# LAYOUT AND PARASITICS
read_db $::env(VIEW_LAYOUT).odb
read_spef $::env(VIEW_LAYOUT).spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# RESOLVED COPY
# The port delays count from the register nearest the mean clock arrival at this corner,
# which a procedure of the sign-off command finds. The copy names that register instead, so
# that it reads without the procedure, and propagates the clocks, as the procedure does once
# the tree is built. The written SDC of the layout tool is not used, because it leaves out the
# case analysis and the derates.
set input [open $::env(VIEW_CONSTRAINTS) r]
set text [read $input]
close $input
regsub -line {^source .*sdc\.tcl\n+} $text {} text
foreach clock {clk fab_clk} {
    set reference [get_full_name [lindex [at_mean_arrival $clock] 3]]
    set words "\[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"
    set text [string map [list "\[at_mean_arrival $clock\]" $words] $text]
}
if {[string match *at_mean_arrival* $text] || [string match *mean_clock_arrival* $text]} {
    error "$::env(VIEW_CONSTRAINTS) calls the sign-off procedures in a form that this copy does not resolve"
}
set output [open $::env(VIEW_SDC_OUT) w]
puts -nonewline $output $text
puts $output "\n# CLOCK TREE\nset_propagated_clock \[all_clocks\]"
close $output
