set corners {SS FF}
source flow/varna_dwc/setup.tcl

set start_db $::env(START_DB)
set patch_netlist $::env(PATCH_NETLIST)
set queue_flop {u_apb_regs.start_queued_q$_DFFE_PP_}
set prefix eco1_

read_db $start_db
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
flow_read_sdc $sdc_file
set block [ord::get_db_block]

# NETS OF RELEASE 1.0
# The nets that the patch reads or redrives, by their function in release
# 1.0. Each is checked against the cell that drives it, so that a start
# database of another build stops the stage here.
set taps {
    engine_busy      {_4658_     AO221x1_ASAP7_75t_R}
    engine_busy_n    {_4659_     INVx1_ASAP7_75t_R}
    handshake_rst_n  {_4809_     INVx1_ASAP7_75t_R}
    apb_rst_n        {net2030    BUFx5_ASAP7_75t_R}
    start_write_n    {_5815_     OR2x2_ASAP7_75t_R}
    access_ok        {_4821_     AND4x2_ASAP7_75t_R}
    write_n          {net1347    BUFx2_ASAP7_75t_R}
    word_upper_zero  {_4635_     AND2x2_ASAP7_75t_R}
    word_middle_zero {_4638_     AND4x2_ASAP7_75t_R}
    word_n[5]        {net1342    BUFx2_ASAP7_75t_R}
    word_n[4]        {net1341    BUFx2_ASAP7_75t_R}
    word_n[3]        {net9751    BUFx2_ASAP7_75t_R}
    word_n[2]        {net1340    BUFx2_ASAP7_75t_R}
    select_id        {_4669_     AND2x2_ASAP7_75t_R}
    select_status    {_4660_     AND4x1_ASAP7_75t_R}
    read_bits[0]     {net5785    OA21x2_ASAP7_75t_R}
    read_bits[1]     {net5796    AO221x1_ASAP7_75t_R}
    read_bits[2]     {net5807    AO332x1_ASAP7_75t_R}
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "ECO: net $name not found" }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

dict for {port tap} $taps {
    lassign $tap name master
    set driver [eco_driver [eco_find_net $name]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "ECO: net $name is not driven by a $master"
    }
}

# FILL AROUND THE PATCH
# The new cells go into free sites beside the APB block. Fill and decap
# cells in a window around the cells that the patch touches give up their
# sites, and every other cell is locked while the new ones are legalized.
set touched {_6287_ _5983_ _7301_ _6305_ _5981_ _5980_}
set xs {}
set ys {}
foreach name $touched {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: instance $name not found" }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set dbu [$block getDbUnitsPerMicron]
set center_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set center_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
set window [expr {int(4.0 * $dbu)}]
puts "ECO: patch centered at [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] um"

set freed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $center_x) <= $window && abs($y - $center_y) <= $window} {
        odb::dbInst_destroy $inst
        incr freed
    }
}
puts "ECO: $freed fill cells removed"

global_route -start_incremental

# PATCH CELLS
# The patch netlist comes from synthesis of the patch on its own. Its input
# ports join the taps above, each output gets a net of its own, and every
# instance and internal net takes the prefix.
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set db [ord::get_db]
set in [open $patch_netlist]
set text [read $in]
close $in
if {[regexp {\massign\M} $text]} { error "ECO: the patch netlist has assignments, which the stage cannot place" }
set outputs [lmap {- name} [regexp -all -inline {\moutput\s+(?:\[[^]]*\]\s*)?(\w+)\s*;} $text] {set name}]
set inputs $taps
dict set inputs queued_n [list ${prefix}queued_n SDFHx1_ASAP7_75t_R]
set patch_cells {}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set cell [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name _]]
    lappend patch_cells $cell
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]+)\s*\)} $body] {
        if {[dict exists $inputs $net]} {
            set target [lindex [dict get $inputs $net] 0]
        } elseif {[regexp {^(\w+)(\[\d+\])?$} $net -> base bit] && $base in $outputs} {
            set target $prefix$base[string map {[ {} ] {}} $bit]
        } else {
            set target ${prefix}patch[string trim $net _]
        }
        eco_connect $cell $pin [eco_net $target]
    }
}
puts "ECO: [llength $patch_cells] patch cells"

# QUEUE FLOP
# A scan flop like the rest of the block, on the pclk leaf and the shift
# enable of the chain-8 flop nearest to the patch, and put into chain 8
# ahead of that flop.
set nearest NULL
set best 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *_pclk [$clock getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}
set scan_input [[$nearest findITerm SI] getNet]
puts "ECO: queue flop before [$nearest getName] in chain 8, on [[[$nearest findITerm CLK] getNet] getName]"

set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $queue_flop]
eco_connect $flop CLK [[$nearest findITerm CLK] getNet]
eco_connect $flop SE [[$nearest findITerm SE] getNet]
eco_connect $flop SI $scan_input
eco_connect $flop D [eco_net ${prefix}queued_next]
eco_connect $flop QN [eco_net ${prefix}queued_n]
eco_connect $nearest SI [eco_net ${prefix}queued_n]

# REWIRING
# Loads of a release 1.0 net move to the patch's output, the patch's own
# input staying on the old net.
proc eco_move_loads {from to} {
    set moved 0
    foreach iterm [[eco_find_net $from] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match $::prefix* [$inst getName]]} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect [eco_find_net $to]
        incr moved
    }
    puts "ECO: $moved loads of $from moved to $to"
}

# A start is refused while one is queued, where release 1.0 refused it while
# the engine was busy.
eco_connect [$block findInst _6287_] B1 [eco_find_net ${prefix}queued_n]
eco_move_loads _5815_ ${prefix}start_req_n
eco_move_loads _4821_ ${prefix}access_ok_held
eco_connect [$block findInst _5983_] B1 [eco_find_net ${prefix}busy_or_queued]
eco_move_loads net5785 ${prefix}prdata_bits0
eco_move_loads net5796 ${prefix}prdata_bits1
eco_move_loads net5807 ${prefix}prdata_bits2

# PLACEMENT
# Each new cell starts at the mean of the cells on its nets, and only the
# new cells are legalized.
set new_cells [concat $patch_cells [list $flop]]
foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_pclk [$net getName]]} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$inst getPlacementStatus] eq "NONE" || [string match $prefix* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        set xs $center_x
        set ys $center_y
    }
    $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $cell setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts "ECO: [$cell getName] [[$cell getMaster] getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
global_connect

# ROUTING
# Every net whose pins changed loses its wiring and is routed again, the
# pclk leaf that takes the queue flop included.
set touched_nets {}
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched_nets [$net getName] $net }
    }
}
foreach name {_4659_ _4658_} {
    dict set touched_nets $name [eco_find_net $name]
}
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched_nets] nets rerouted: [lsort [dict keys $touched_nets]]"
global_route -end_incremental
flow_detailed_route $report_dir/eco_route_drc.rpt $signal_layers 2
flow_check_antennas $report_dir/eco_route_antenna.rpt detailed
write_db $build_dir/eco_route.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL
# Repair is for a path that the ECO breaks. None did, so the stage stops
# where a slack is negative instead of repairing blindly.
flow_write_final $build_dir/6_final
foreach kind {max min} {
    if {[worst_slack -$kind] < 0} { error "ECO: negative $kind slack after the ECO, [worst_slack -$kind] ps" }
}

# The worst setup and hold paths through the ECO's nets, for the record
set eco_pins [get_pins -of_objects [get_nets ${prefix}*]]
report_checks -through $eco_pins -path_delay max -digits 1 > $report_dir/eco_paths.txt
report_checks -through $eco_pins -path_delay min -digits 1 >> $report_dir/eco_paths.txt
flow_check_top_design $unread_inputs
flow_report final $report_dir/6_final.txt
flow_report_clocks $report_dir/6_final
flow_report_tile_clocks $report_dir/6_final.clock
