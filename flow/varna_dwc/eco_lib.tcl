# Procedures of the top's metal-only change stages: taps checked by name,
# pins moved between nets, and the touched nets routed again on the lower
# layers. A stage sets up the flow, reads the routed top and sources this.

# The pin PIN of instance INST_NAME, or an error
proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: instance $inst_name not found" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
    return $iterm
}

# The net that pin PIN of INST_NAME drives, after checking the driver's
# master and the exact set of the net's loads, each {instance pin}
proc eco_tap {name inst_name pin master loads} {
    set iterm [eco_iterm $inst_name $pin]
    if {[[[$iterm getInst] getMaster] getName] ne $master} { error "ECO: tap $name: $inst_name is not a $master" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "ECO: tap $name: $inst_name/$pin drives no net" }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    set expected [lmap load $loads {join $load /}]
    if {[lsort $found] ne [lsort $expected]} { error "ECO: tap $name: [$net getName] has the loads [lsort $found], expected [lsort $expected]" }
    puts "ECO: tap $name = [$net getName]"
    return $net
}

# Checks that pin PIN of INST_NAME is on the net named NET_NAME
proc eco_expect_net {inst_name pin net_name} {
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} { error "ECO: $inst_name/$pin is not on $net_name" }
}

# Checks a list of {instance pin net} triples with eco_expect_net
proc eco_expect_pins {triples} {
    foreach {inst_name pin net_name} $triples { eco_expect_net $inst_name $pin $net_name }
}

# A net that loses a pin must lose its wiring, which would otherwise end on
# that pin. A net that only gains pins keeps its wiring and gets a branch.
set touched [dict create]
set cut [dict create]
proc eco_connect {iterm net} {
    global touched cut
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        dict set cut [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# ROUTING AND FINAL
# The touched nets are routed again on M2 to M4, the tie nets on M2 and M3 as
# in release 1.2, which keeps the change off the upper masks. Placement, fill
# and every other wire stay. The stage's global routing must have been
# started with global_route -start_incremental before the first move.
proc eco_route_and_write {} {
    global touched cut report_dir build_dir signal_layers unread_inputs
    set touched_nets [lsort -unique [dict values $touched]]
    foreach net [dict values $cut] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set tie_nets [lsearch -all -inline -glob [lmap net $touched_nets {$net getName}] spare_*_tie_*]
    set other_nets [lsearch -all -inline -not -glob [lmap net $touched_nets {$net getName}] spare_*_tie_*]
    layout_keep_net_layers $tie_nets M2-M3
    layout_keep_net_layers $other_nets M2-M4
    puts "ECO: [llength $touched_nets] nets routed, [dict size $cut] of them anew: [lsort [lmap net $touched_nets {$net getName}]]"
    global_route -end_incremental
    flow_detailed_route $report_dir/eco_route_drc.rpt $signal_layers 2
    flow_check_antennas $report_dir/eco_route_antenna.rpt detailed
    global_connect
    check_placement

    flow_write_final $build_dir/6_final
    foreach kind {max min} {
        if {[worst_slack -$kind] < 0} { error "ECO: negative $kind slack after the ECO, [worst_slack -$kind] ps" }
    }
    set eco_pins [get_pins -of_objects [get_nets [lmap net $touched_nets {$net getName}]]]
    report_checks -through $eco_pins -path_delay max -digits 1 -format end > $report_dir/eco_paths.txt
    report_checks -through $eco_pins -path_delay min -digits 1 -format end >> $report_dir/eco_paths.txt
    foreach kind {max min} {
        report_checks -through $eco_pins -path_delay $kind -digits 1 -fields {capacitance slew} >> $report_dir/eco_paths.txt
    }
    flow_check_top_design $unread_inputs
    flow_report final $report_dir/6_final.txt
    flow_report_clocks $report_dir/6_final
    flow_report_tile_clocks $report_dir/6_final.clock
}
