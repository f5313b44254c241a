lassign $argv top out_dir sdc_file
if {$top eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR \[SDC\]"
}
if {$sdc_file eq ""} {
    set sdc_file constraints/func.sdc
}
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# LIBRARIES
# Slow corner only. RVT is read first, so its units hold, and the macro comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_256x256.lef

# CELLS
# Every flop must have a scan twin for the swap after the floorplan, so only the rising-edge
# DFFHQN sizes remain (SDFHx1 to x3). DFFHQx4 has Q, the others have falling edges, latches,
# or asynchronous pins. Scan flops and clock gates come from the layout and the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Equal and constant registers stay, so the broadcast copies of the multiplier survive and
# every register of the RTL pairs by name with a flop of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources [glob rtl/*.sv]
set package rtl/torun_pkg.sv
read_rtl -top $top $package {*}[lsort [lsearch -all -inline -not -exact $sources $package]]
link_design
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates with an enable that is constant from reset would otherwise be dropped.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The medium effort missed the clock by 4.6% on the estimate (butterfly difference and the
# multiplier's low product), so the netlist is built at high effort.
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 40 -group_path_count 40 -digits 1 > $out_dir/paths.txt
report_wns -digits 1 > $out_dir/wns.txt
report_tns -digits 1 >> $out_dir/wns.txt
write_register_record $out_dir/registers.tsv

# Threshold mix, counted on the mapped cells
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set total 0
dict for {vt count} $counts {
    incr total $count
}
set report [open $out_dir/vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
