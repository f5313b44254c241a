# LAYOUT STAGE
# The newest stage of the flow that has a DEF. OpenROAD cannot read the flow's databases, so
# a stage that has a database but no DEF stops the check instead of falling back to an older one.
# LAYOUT_STAGE names one stage instead.
set results $::env(FLOW_RESULTS)
set stage ""
set candidates {6_final 5_route 4_cts 3_place}
if {[info exists ::env(LAYOUT_STAGE)] && $::env(LAYOUT_STAGE) ne ""} {
    if {$::env(LAYOUT_STAGE) ni $candidates} {
        error "layout: LAYOUT_STAGE $::env(LAYOUT_STAGE) is none of $candidates"
    }
    set candidates [list $::env(LAYOUT_STAGE)]
}
foreach candidate $candidates {
    set has_def [file exists $results/$candidate.def]
    set has_db [file exists $results/$candidate.odb]
    if {$has_def && $has_db && [file mtime $results/$candidate.def] < [file mtime $results/$candidate.odb]} {
        error "layout: $results/$candidate.def is older than its database"
    }
    if {$has_def} {
        set stage $candidate
        break
    }
    if {$has_db} {
        error "layout: $results/$candidate.odb has no DEF beside it"
    }
}
if {$stage eq ""} {
    error "layout: no placed or routed DEF in $results"
}
puts "layout stage $stage"

# LIBRARIES
# The slow corner unless the check asks for the fast one
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $results/$stage.def
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "layout: $results/$stage.def gave no instances"
}

# Cells with no signal pin: taps, fill and decap
proc ::physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}
