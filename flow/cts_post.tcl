set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO BRANCH
# The macros need 50 ps of input hold at every corner, which the short paths from the bank
# registers cannot give when both are clocked together. They get a branch of their own that
# leaves the tree at the clk port, ahead of the register tree's root, because it carries more
# wire than that tree: the north row's clock pins lie on the die's north edge, 84 um up the
# facing channels from the nearest cell row.
#
# Each south pair shares a leaf buffer at the mouth of its channel. Each north macro has its
# own, since two macro pins behind 84 um of wire would take the edge past the macro's slew
# limit.
set leaf_buffer BUFx12f_ASAP7_75t_R
set root_buffer BUFx16f_ASAP7_75t_R
set pair_distance 25.0

proc ::center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set south {}
set groups {}
foreach name $::macro_clock_pins {
    set macro [$block findInst $name]
    if {[[$macro getBBox] yMax] < $core_middle} {
        lappend south $macro
    } else {
        lappend groups [list $macro]
    }
}
set taken {}
foreach macro $south {
    if {$macro in $taken} {
        continue
    }
    lassign [::center [[$macro findITerm clk] getBBox]] x y
    set partner ""
    foreach other $south {
        lassign [::center [[$other findITerm clk] getBBox]] other_x other_y
        if {$other ne $macro && $other ni $taken && abs($other_x - $x) + abs($other_y - $y) <= $pair_distance * $dbu} {
            set partner $other
        }
    }
    lappend taken $macro $partner
    lappend groups [expr {$partner eq "" ? [list $macro] : [list $macro $partner]}]
}

set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
set master [[ord::get_db] findMaster $leaf_buffer]
set index 0
foreach group $groups {
    set xs [lmap macro $group { lindex [::center [[$macro findITerm clk] getBBox]] 0 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set box [[lindex $group 0] getBBox]
    if {[$box yMax] < $core_middle} {
        set y [expr {[$box yMax] + 3 * $dbu}]
    } else {
        set y [expr {[$box yMin] - 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $master "macro_clock_leaf_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $macro_net
    [$buffer findITerm Y] connect $net
    foreach macro $group {
        [$macro findITerm clk] connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr index
}

# The root stands beside the register tree's first buffer and takes its input from the port.
set port_net [[$block findBTerm clk] getNet]
set first [lindex [$port_net getITerms] 0]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] macro_clock_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $macro_net
lassign [[$first getInst] getLocation] x y
$root setLocation $x [expr {$y + 2 * $dbu}]
$root setPlacementStatus PLACED
global_connect

set cts_args [list -clk_nets macro_clock]
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
clock_tree_synthesis {*}$cts_args
detailed_placement

estimate_parasitics -placement
set arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
set macro_arrivals [lmap name $::macro_clock_pins { get_property [get_pins $name/clk] arrival_max_rise }]
puts [format "clock tree: %d macro leaf buffers; registers at %.0f ps, macros at %.0f to %.0f ps (slow corner)" \
    $index [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
