read_db $::env(ECO_START)
set block [ord::get_db_block]

# CONNECTIONS
# Each line of the plan moves one pin onto a net. Only spare cells take new logic, so no cell is
# added, removed, moved or resized; the nets that lose or gain a pin are routed again.
set plan [open $::env(ECO_PLAN) r]
set touched [dict create]
set moves 0
while {[gets $plan line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> inst_name pin net_name]} {
        error "eco: unreadable plan line: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && $other ne $iterm} {
                error "eco: $net_name would have a second driver, $inst_name/$pin"
            }
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $old setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    dict set touched $net_name $net
    incr moves
}
close $plan
puts "eco: $moves pins moved, [dict size $touched] nets touched"

# The spares stay held, so that no later step resizes or removes them
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(ao22|ao21|nand|nor|xor|inv|buf|tie_high|tie_low)} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

if {[info exists ::env(ECO_CONNECT_ONLY)]} {
    write_def $::env(ECO_DEF)
    exit
}

# ROUTING
# The touched nets lose their wires and are routed again within the old routes of the rest.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(ECO_RESULT)
