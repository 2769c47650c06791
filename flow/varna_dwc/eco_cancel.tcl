set corners {SS FF}
source flow/varna_dwc/setup.tcl
source flow/lib/spares/spares.tcl
source tools/hooks/eco.tcl
source flow/varna_dwc/eco_lib.tcl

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

set nets [dict create]
dict for {name tap} $taps {
    dict set nets $name [eco_tap $name {*}$tap]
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
eco_expect_pins {
    u_cdc._0534_ A1 u_cdc._0060_   u_cdc._0534_ A2 u_cdc._0294_   u_cdc._0534_ B1 u_cdc._0061_
    u_cdc._0534_ B2 u_cdc._0293_   u_cdc._0534_ C  _2975_
    {u_cdc.clear_toggle_q$_DFFE_PP_} QN u_cdc._0060_   {u_cdc.copy_clear_ack_q$_DFFE_PP_} QN u_cdc._0061_
    u_cdc._0532_ A u_cdc._0060_   u_cdc._0532_ Y u_cdc._0293_
    u_cdc._0533_ A u_cdc._0061_   u_cdc._0533_ Y u_cdc._0294_
}
if {[[dict get $nets bit0_n] getName] ne "_2975_"} { error "ECO: bit0_n is not _2975_" }
dict set nets clear_busy_or_bit0_n [eco_tap clear_busy_or_bit0_n u_cdc._0534_ Y AO221x1_ASAP7_75t_R {{u_cdc._0535_ B3}}]
set iterm [eco_iterm u_cdc._0535_ B3]
eco_connect $iterm [dict get $nets bit0_n]
puts "ECO: clear mend: u_cdc._0535_/B3 moved from [[dict get $nets clear_busy_or_bit0_n] getName] to [[dict get $nets bit0_n] getName]"

if {[llength [$block getInsts]] != $start_cells} { error "ECO: the cell count changed" }

# ROUTING AND FINAL
eco_route_and_write
