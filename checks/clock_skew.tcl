source [file join [file dirname [info script]] layout.tcl]

if {$stage eq "3_place"} {
    error "clock skew: $stage has no clock tree"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]

# SKEW OF THE CORE TREE
# Late rising arrival at the clock pin of every flop and latch of clk at the slow corner, against
# 5% of the period. Macro clock pins are left out, since they are clocked early on purpose.
set limit_fraction 0.05
set period [get_property [get_clocks clk] period]
set limit [expr {$limit_fraction * $period}]
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e29} {
        error "clock skew: [get_full_name $pin] has no clock arrival"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] < 1000} {
    error "clock skew: only [llength $arrivals] register clock pins of clk were found"
}
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "%d register clock pins of clk, period %.1f ps" [llength $arrivals] $period]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest   %.1f ps at %s" $latest $latest_pin]
foreach entry [lrange $sorted end-4 end-1] {
    puts [format "late     %.1f ps at %s" {*}$entry]
}
puts [format "FIGURE core_clock_skew_ps %.1f" $skew]
if {$skew <= $limit} {
    puts "PASS clock_skew"
} else {
    puts [format "FAIL clock_skew: the core tree's registers span %.1f ps, the limit is %.1f ps" $skew $limit]
    exit 1
}
