source [file join [file dirname [info script]] layout.tcl]

# CELLS BY THRESHOLD
# Every standard cell with a signal pin counts. Taps, fill, decap and the SRAM macros do not.
set limit_pct 32.0
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[::physical_only [$inst getMaster]] || [string match fakeram* $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        error "slvt share: [$inst getName] is a $master, of no known threshold"
    }
    dict incr counts $vt
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    error "slvt share: no standard cells in $stage"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "logic cells %d: RVT %d, LVT %d, SLVT %d" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts [format "FIGURE slvt_share_pct %.1f" $share]
if {$share <= $limit_pct} {
    puts "PASS slvt_share"
} else {
    puts [format "FAIL slvt_share: %.1f%% of cells are SLVT, the limit is %.0f%%" $share $limit_pct]
    exit 1
}
