# SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_db $::env(LAYOUT_STAGE).odb
# The project's constraints, since a placed stage's copy was written before the scan stitch
# added the lockup latch that the scan link's exceptions name
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] layer_rc.tcl]
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# SUMMARY BY CLOCK
# Endpoints by the clock that captures them: its registers and macro pins, and its outputs.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256"] -filter "direction == input && name != clk"]
set endpoints [dict create \
    clk [concat [all_registers -clock clk -data_pins] $macro_pins [get_ports {s_axis_tready m_axis_* scan_out[*]}]] \
    fab_clk [concat [all_registers -clock fab_clk -data_pins] [get_ports {point_out_*}]]]
dict for {clock pins} $endpoints {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack > 1e29} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}
report_tns -digits 1
report_wns -digits 1

# WORST PATHS
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 8 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1
