set corners {SS FF}
source flow/varna_dwc/setup.tcl
source flow/lib/spares/spares.tcl
source tools/hooks/eco.tcl

# START
# The routed release 1.2 top, read from its DEF under the release 1.2 tile's
# abstract as its own stage read release 1.1's.
set prefix eco3_
flow_read_routed_top $::env(START_DEF) $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# TAPS
# Each net that the change reads or rewires, by the pin that drives it, the
# driver's master and the exact set of its loads in release 1.2. Another
# start database stops the stage here.
set taps {
    pwdata1         {input5702                    Y  BUFx4_ASAP7_75t_R   {{u_apb_regs._122_ B2} {u_apb_regs._148_ A1}}}
    bit0_n          {u_apb_regs.bit0_q$_DFF_P_    QN SDFHx2_ASAP7_75t_R  {{_6286_ B} {u_apb_regs.irq_enable_q$_DFFE_PP_ SI} {u_cdc._0534_ C}}}
    select_start_n  {_6285_                       Y  NAND2x1_ASAP7_75t_R {{_6286_ A} {_6293_ B2}}}
    queued          {eco1_11                      Y  INVx1_ASAP7_75t_R   {{eco1_12 A1} {eco1_14 A} {eco1_17 A1}}}
    engine_busy     {_5980_                       Y  AO221x1_ASAP7_75t_R {{_5981_ A} {eco1_17 B}}}
    write_n         {rebuffer1347                 Y  BUFx2_ASAP7_75t_R   {{_6287_ A1} {_6287_ A2} {_6290_ A} {_6293_ A3} {_6294_ B} {eco1_18 A}}}
    write_done_n    {_7302_                       Y  INVx1_ASAP7_75t_R   {{_7303_ A} {u_cdc._0535_ B1}}}
    access_ok_held  {eco1_21                      Y  AO332x1_ASAP7_75t_R {{_6305_ C} {_7301_ A}}}
    read_bit0       {_5995_                       Y  OA21x2_ASAP7_75t_R  {{eco1_09 A}}}
    id_bit0_cleared {eco1_09                      Y  AND2x2_ASAP7_75t_R  {{output5785 A}}}
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: instance $inst_name not found" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
    return $iterm
}

set nets [dict create]
dict for {name tap} $taps {
    lassign $tap inst_name pin master loads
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
    dict set nets $name $net
    puts "ECO: tap $name = [$net getName]"
}
if {[[[eco_iterm input5702 A] getNet] getName] ne "pwdata\[1\]"} { error "ECO: input5702 does not buffer pwdata\[1\]" }

global_route -start_incremental

# SPARES
# Each row of the change's list takes the free spare of its master that is
# nearest to the cells that drive the taps. A spare is free while every
# input is on its own group's tie nets and its output drives nothing. A spare
# flop must be on a pclk leaf.
proc eco_spare_free {inst} {
    regexp {^(spare_\d+_)} [$inst getName] -> stem
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set sig [[$iterm getMTerm] getSigType]
        if {$sig in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} continue
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {$net eq "NULL" || ![string match ${stem}tie_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

set xs {}
set ys {}
foreach tap [dict values $taps] {
    lassign [spare_center [[eco_iterm {*}[lrange $tap 0 1]] getInst]] x y
    lappend xs $x
    lappend ys $y
}
set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts "ECO: taps centred at [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] um"

set in [open $::env(ECO_SPARES)]
gets $in header
if {$header ne "function,master,pins"} { error "ECO: unexpected header '$header' in $::env(ECO_SPARES)" }
set rows {}
while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    lappend rows [split $line ,]
}
close $in

set taken [dict create]
set used {}
foreach row $rows {
    lassign $row function master pins
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+_} [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[dict exists $taken [$inst getName]] || ![eco_spare_free $inst]} continue
        if {[string match SDFH* $master]} {
            set root [spare_clock_root [[$inst findITerm CLK] getNet]]
            if {[lindex $root 0] ne "pclk"} continue
        }
        lassign [spare_center $inst] x y
        set distance [expr {hypot($x - $center_x, $y - $center_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "ECO: no free $master spare for $function" }
    dict set taken [$best getName] 1
    lappend used [list $function $best $pins [expr {$best_distance / $dbu}]]
}

# REWIRING
# Spare inputs leave their tie nets for the taps or the change's own nets,
# which take the prefix, and spare outputs drive the change's nets. Inputs
# that the list leaves out stay tied.
proc eco_net {name} {
    global nets prefix
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] $prefix$name]
        dict set nets $name $net
    }
    dict get $nets $name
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

set out [open $report_dir/spares_used.csv w]
puts $out "function,instance,master,distance_um"
foreach entry $used {
    lassign $entry function inst pins distance
    foreach pair $pins {
        lassign [split $pair =] pin name
        eco_connect [eco_iterm [$inst getName] $pin] [eco_net $name]
    }
    puts $out "$function,[$inst getName],[[$inst getMaster] getName],[format %.1f $distance]"
    puts "ECO: $function on [$inst getName], [format %.1f $distance] um from the taps"
}
close $out

# The loads that move to the change's nets. Release 1.1 cleared ID bit 0,
# which release 1.3 sets again, so prdata[0] returns to the read mux.
set moves {
    access_ok_held  access_ok  {{_6305_ C} {_7301_ A}}
    queued          queue_keep {{eco1_17 A1}}
    id_bit0_cleared read_bit0  {{output5785 A}}
}
foreach {from to loads} $moves {
    foreach load $loads {
        set iterm [eco_iterm {*}$load]
        if {[$iterm getNet] ne [dict get $nets $from]} { error "ECO: [join $load /] left [[dict get $nets $from] getName]" }
        eco_connect $iterm [eco_net $to]
    }
    puts "ECO: [llength $loads] loads of [[dict get $nets $from] getName] moved to [[eco_net $to] getName]"
}

# CLEAR MEND
# The clear request was the AND of the write, the IRQ_STATUS select, bit 0
# and the inverted clear_busy. Synthesis built its inverse as the OA33 of the
# reset with the inverted write, the inverted select and an AO221 that ORs
# clear_busy, the XOR of the toggle and its acknowledgement, with the
# inverted bit 0. The OA33 now reads the inverted bit 0 itself, so a clear no
# longer waits for the acknowledgement. The AO221 keeps its inputs and drives
# nothing, and the acknowledgement flops stay in place, read by no logic.
set clear_taps {
    clear_busy_or_bit0_n {u_cdc._0534_ Y AO221x1_ASAP7_75t_R {{u_cdc._0535_ B3}}}
}
set clear_ao221 {
    A1 u_cdc._0060_ A2 u_cdc._0294_ B1 u_cdc._0061_ B2 u_cdc._0293_ C _2975_
}
dict for {pin name} $clear_ao221 {
    if {[[[eco_iterm u_cdc._0534_ $pin] getNet] getName] ne $name} { error "ECO: u_cdc._0534_/$pin is not on $name" }
}
foreach {from_name from_iterm to_name} {u_cdc._0060_ {u_cdc.clear_toggle_q$_DFFE_PP_ QN} clear_toggle_n
                                       u_cdc._0061_ {u_cdc.copy_clear_ack_q$_DFFE_PP_ QN} clear_ack_n} {
    if {[[[eco_iterm {*}$from_iterm] getNet] getName] ne $from_name} { error "ECO: $to_name is not [join $from_iterm /]" }
}
foreach {inv in out} {u_cdc._0532_ u_cdc._0060_ u_cdc._0293_ u_cdc._0533_ u_cdc._0061_ u_cdc._0294_} {
    if {[[[eco_iterm $inv A] getNet] getName] ne $in || [[[eco_iterm $inv Y] getNet] getName] ne $out} {
        error "ECO: $inv does not invert $in into $out"
    }
}
if {[[dict get $nets bit0_n] getName] ne "_2975_"} { error "ECO: bit0_n is not _2975_" }
dict for {name tap} $clear_taps {
    lassign $tap inst_name pin master loads
    set iterm [eco_iterm $inst_name $pin]
    if {[[[$iterm getInst] getMaster] getName] ne $master} { error "ECO: tap $name: $inst_name is not a $master" }
    set net [$iterm getNet]
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    if {[lsort $found] ne [lsort [lmap load $loads {join $load /}]]} { error "ECO: tap $name: [$net getName] has the loads [lsort $found]" }
    dict set nets $name $net
    puts "ECO: tap $name = [$net getName]"
}
set iterm [eco_iterm u_cdc._0535_ B3]
eco_connect $iterm [dict get $nets bit0_n]
puts "ECO: clear mend: u_cdc._0535_/B3 moved from [[dict get $nets clear_busy_or_bit0_n] getName] to [[dict get $nets bit0_n] getName]"

if {[llength [$block getInsts]] != $start_cells} { error "ECO: the cell count changed" }

# ROUTING
# The touched nets are routed again on M2 to M4, the tie nets on M2 and M3 as
# in release 1.2, which keeps the change off the upper masks. Placement, fill
# and every other wire stay.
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

# FINAL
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
