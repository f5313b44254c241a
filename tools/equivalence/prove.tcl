lassign $argv kind
if {$kind ni {synth layout eco}} {
    puts stderr "usage: tclsh tools/equivalence/prove.tcl synth|layout|eco"
    exit 2
}
set top torun_ntt
set tools_dir [file dirname [file normalize [info script]]]

proc fail {message} {
    global kind
    puts "EQUIVALENCE $kind FAIL: $message"
    exit 1
}

proc need_file {path what} {
    if {![file isfile $path]} {
        fail "$what is missing ($path)"
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc run_tool {log args} {
    set start [clock milliseconds]
    set status 0
    if {[catch {exec {*}$args >& $log} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            set status -1
            set handle [open $log a]
            puts $handle $message
            close $handle
        }
    }
    return [list $status [expr {([clock milliseconds] - $start) / 1000.0}]]
}

foreach name {SYNTH_DIR SYNTH_NETLIST FLOW_RESULTS EQUIV_WORK EQUIV_THREADS SYNTHESIS LAYOUT EQUIVALENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "make variable $name is not set"
    }
}
set threads $::env(EQUIV_THREADS)

# RTL FILE LIST
set design_file [expr {[info exists ::env(EQUIV_DESIGN)] ? $::env(EQUIV_DESIGN) : "design.json"}]
need_file $design_file "the design description"
set design [read_text $design_file]
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_block]} {
    fail "$design_file has no file list"
}
set rtl_files [regexp -all -inline -- {[^",\s]+} $file_block]
if {[llength $rtl_files] == 0} {
    fail "the file list of $design_file is empty"
}
foreach path $rtl_files {
    need_file $path "RTL file"
}

# NETLIST UNDER TEST
# The netlist is judged against the RTL that produced it only. A newer RTL file means a
# synthesis is due (or running), so the proof is refused rather than run on a stale netlist.
need_file $::env(SYNTH_NETLIST) "the synthesized netlist"
need_file $::env(SYNTH_DIR)/stages/hints.lec "the synthesis stages"
set netlist_time [file mtime $::env(SYNTH_NETLIST)]
foreach path $rtl_files {
    if {[file mtime $path] > $netlist_time} {
        fail "$path is newer than $::env(SYNTH_NETLIST): the netlist is stale, run make synth (and the layout flow) first"
    }
}

set real_work [exec realpath -m $::env(EQUIV_WORK)]
set work $real_work/$kind
file delete -force $work
file mkdir $work/in

if {$kind eq "synth"} {
    set netlist $::env(SYNTH_NETLIST)
    file copy $netlist $work/in/net.v
} else {
    # Newest layout database of this netlist
    set stage ""
    set stage_time 0
    foreach candidate {3_place 4_cts 5_route 6_final} {
        set odb $::env(FLOW_RESULTS)/$candidate.odb
        if {[file isfile $odb] && [file mtime $odb] >= $stage_time} {
            set stage $candidate
            set stage_time [file mtime $odb]
        }
    }
    if {$stage eq ""} {
        fail "no layout database (3_place, 4_cts, 5_route or 6_final) in $::env(FLOW_RESULTS)"
    }
    # The ECO's layout starts from the release's routed database, not from a netlist of its own.
    if {$kind eq "eco"} {
        if {$stage ne "6_final"} {
            fail "the ECO has no final database in $::env(FLOW_RESULTS)"
        }
    } else {
        set flow_netlist $::env(FLOW_RESULTS)/1_2_yosys.v
        need_file $flow_netlist "the netlist that the layout started from"
        if {[read_text $flow_netlist] ne [read_text $::env(SYNTH_NETLIST)]} {
            fail "the layout started from another netlist than $::env(SYNTH_NETLIST): rerun the layout flow"
        }
        if {$stage_time < [file mtime $flow_netlist]} {
            fail "$stage.odb is older than the netlist that the layout started from"
        }
    }
    puts "EQUIVALENCE $kind: $stage ($::env(FLOW_RESULTS)/$stage.odb, [clock format $stage_time -format {%Y-%m-%d %H:%M:%S}])"

    set netlist $work/$stage.v
    set env(LAYOUT_STAGE) $::env(FLOW_RESULTS)/$stage
    set env(LAYOUT_NETLIST) $netlist
    lassign [run_tool $work/write_verilog.log $::env(LAYOUT) -exit flow/write_verilog.tcl] status seconds
    if {$status != 0 || ![file isfile $netlist]} {
        fail "writing the $stage netlist failed (exit $status), see $work/write_verilog.log"
    }

    # The scan chains end at scan_out, which the RTL ties to 0, so the port leaves the
    # compared copy. scan_en is held at 0 in the job instead.
    set text [read_text $netlist]
    set pattern "(module\\s+$top\\s*\\()(\[^;\]*)(\\);)"
    if {![regexp -indices $pattern $text -> open_range port_range close_range]} {
        fail "no module header of $top in $netlist"
    }
    set ports {}
    foreach port [split [string range $text {*}$port_range] ,] {
        set port [string trim $port]
        if {$port ne "scan_out"} {
            lappend ports $port
        }
    }
    set text [string replace $text {*}$port_range [join $ports ", "]]
    if {[regsub -line {^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)} $text {\1wire\2} text] != 1} {
        fail "the scan_out declaration was not found in $netlist"
    }

    # The ECO's spare flops take the names of the registers that they hold in the changed RTL's
    # netlist, from the plan's list of used spares, so that eqcheck pairs them by name.
    if {$kind eq "eco"} {
        if {![info exists ::env(ECO_PLAN)]} {
            fail "make variable ECO_PLAN is not set"
        }
        need_file $::env(ECO_PLAN) "the ECO plan"
        set synthesized [read_text $::env(SYNTH_NETLIST)]
        set plan_lines [split [read_text $::env(ECO_PLAN)] \n]
        set renamed {}
        foreach line $plan_lines {
            if {![regexp {^# used (spare_\d+_flop_\d+)\s+flop\s+\S+ um\s+(\S+)$} $line -> spare register]} {
                continue
            }
            set quoted [string map {[ \\[ ] \\] . \\. $ \\$} $register]
            if {![regexp "\\\\($quoted\\$\\S+) " $synthesized -> name]} {
                fail "the changed RTL's netlist has no register $register for $spare"
            }
            if {[regsub -all "(\\s)$spare \\(" $text "\\1\\\\$name (" text] != 1} {
                fail "the spare flop $spare was not found once in $netlist"
            }
            lappend renamed $spare
        }

        # A plan may use no spare flop, but every spare flop that it connects must be named.
        foreach line $plan_lines {
            if {[regexp {^connect\s+(spare_\d+_flop_\d+)\s} $line -> spare] && $spare ni $renamed} {
                fail "the ECO plan connects $spare but does not list the register that it holds"
            }
        }
        puts "EQUIVALENCE $kind: [llength $renamed] spare flops named as the registers that they hold"
    }
    write_text $work/in/net.v $text
}

# REFERENCE AND HINTS
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        lappend libraries $library_dir/asap7sc7p5t_$group
    }
}
lappend libraries $library_dir/fakeram7_256x256.lib
set library_options {}
foreach library $libraries {
    need_file $library "library"
    lappend library_options --lib $library
}

set remove {}
if {$kind in {layout eco}} {
    set remove {--remove-port scan_out}
}
lassign [run_tool $work/reference.log $::env(SYNTHESIS) ref --top $top --threads $threads {*}$library_options \
    {*}$remove -o $work/in/ref.v --findings $work/in/ref.findings {*}$rtl_files] status seconds
if {$status != 0 || ![file isfile $work/in/ref.v]} {
    fail "the reference was not written (exit $status), see $work/reference.log"
}
if {[regexp -line {^stop\M} [read_text $work/in/ref.findings]]} {
    fail "the reference was refused, see $work/in/ref.findings"
}

file copy $::env(SYNTH_DIR)/stages $work/in/stages
if {[file mtime $::env(SYNTH_NETLIST)] != $netlist_time} {
    fail "$::env(SYNTH_NETLIST) was rewritten during the setup: run again when synthesis has ended"
}

# PROOF
set quoted {}
foreach library $libraries {
    lappend quoted '$library'
}
set job [read_text $tools_dir/$kind.yaml]
set job [string map [list @LIBRARIES@ "\[[join $quoted {, }]\]" @THREADS@ $threads] $job]
write_text $work/$kind.yaml $job

cd $work
lassign [run_tool $work/eqcheck.out $::env(EQUIVALENCE) --config $kind.yaml] status seconds
set output [read_text $work/eqcheck.out]
set verdict "no verdict"
regexp -line {Verdict: (.*)$} $output -> verdict
puts "EQUIVALENCE $kind: $netlist"
puts "EQUIVALENCE $kind: proof took [format %.1f $seconds] s with $threads threads, log in $work"
puts "EQUIVALENCE $kind: $verdict"
if {$status != 0} {
    foreach line [split $output \n] {
        if {[regexp {Found difference|diagnosis: (points that differ|suspect)} $line]} {
            puts [string range [regsub {^\[[^\]]*\] \[[^\]]*\] \[[^\]]*\] } $line {}] 0 400]
        }
    }
    fail "no full proof (eqcheck exit $status)"
}

# The checker drops instances that it cannot read. Only cells without any connection
# (taps, fill and decaps) may be among them.
set report [read_text $work/report.json]
if {![regexp {"instances_dropped"\s*:\s*\[\s*(\d+)\s*,\s*(\d+)\s*\]} $report -> golden_dropped netlist_dropped]} {
    fail "report.json gives no count of dropped instances"
}
set unconnected [llength [regexp -all -line -inline {^\s*\w+\s+\S+\s*\(\s*\);} [read_text $work/in/net.v]]]
if {$golden_dropped != 0 || $netlist_dropped != $unconnected} {
    fail "the proof dropped $golden_dropped RTL and $netlist_dropped netlist instances, but only $unconnected netlist cells have no connection"
}
puts "EQUIVALENCE $kind: $unconnected cells without connections (taps, fill, decaps) left out"
puts "EQUIVALENCE $kind PASS"
