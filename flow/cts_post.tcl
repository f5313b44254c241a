set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO BRANCH
# The macros need 50 ps of input hold at every corner, which the short paths from the bank
# registers cannot give when both are clocked together. Their gates get a branch of their own
# that leaves the tree at the clk port, ahead of the register tree's root. Each gate stands
# beside its macro's clock pin and is a leaf of that branch, as release 2.0's leaf buffers were.
proc ::center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set root_buffer BUFx16f_ASAP7_75t_R
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
foreach name $::macro_clock_gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "clock tree: no macro clock gate $name"
    }
    [$gate findITerm CLK] connect $macro_net
}
set index [llength $::macro_clock_gates]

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
puts [format "clock tree: %d macro clock gates; registers at %.0f ps, macros at %.0f to %.0f ps (slow corner)" \
    $index [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# LONG TREE WIRES
# A tree net whose load lies more than 60 um from its driver gets a buffer halfway to those
# loads, since such a wire came out at 68 ps of slew once routed. In the core tree only leaf
# nets are split: a split on its trunk made every register behind it later, by up to 45 ps of
# skew on the fifth 667 ps layout, and one right after the root made every register's clock
# later in release 1.1. The fabric tree's trunk runs up the middle channels, where its leaf
# buffers' inputs came out at 61 ps unsplit, so its nets are split all but the root's.
proc ::tree_nets {block port} {
    set nets {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getName] in $nets} {
            continue
        }
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}
set fabric_nets [::tree_nets $block fab_clk]
set root_buffers {}
foreach port {clk fab_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_buffers [[$iterm getInst] getName]
        }
    }
}
set tree_reach [expr {60 * $dbu}]
set split_buffer BUFx12f_ASAP7_75t_SL
set splits 0
foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    if {[[$driver getInst] getName] in $root_buffers} {
        continue
    }
    if {[$net getName] ni $fabric_nets} {
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
                set trunk 1
            }
        }
        if {$trunk} {
            continue
        }
    }
    lassign [::center [[$driver getInst] getBBox]] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [::center [[$iterm getInst] getBBox]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $tree_reach} {
            lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $split_buffer -load_pins $far -location [list $x $y] \
        -buffer_name clock_split -net_name clock_split
    incr splits
}
if {$splits} {
    detailed_placement
}
puts "clock tree: $splits long tree nets split"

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
