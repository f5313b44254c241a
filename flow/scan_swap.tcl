set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same size and threshold. Both have only QN,
# so the function is unchanged. The two flops of each reset synchronizer stay plain, off the
# chains, because the raw reset pin reaches their first stage.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no net scan_en"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        continue
    }
    if {[regexp {(^|\.)u_(core|fabric)_reset\.} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan flop SDFHx${size}_ASAP7_75t_${vt} for [$inst getName]"
    }
    # The scan flop has two pins more than the plain one, so it replaces the instance.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
        error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
if {[llength $kept] != 4} {
    error "scan swap: expected the four synchronizer flops to stay plain, found [llength $kept]: $kept"
}
puts "scan swap: $swapped flops now scan flops, synchronizer flops kept plain: [join $kept {, }]"
