set corners {SS FF}
source flow/varna_dwc/setup.tcl
source flow/lib/spares/spares.tcl
source tools/hooks/eco.tcl

# START
# The routed release 1.1 top is read from its DEF under the release 1.2
# tile's abstract, which setup.tcl has read with that tile's timing views.
set prefix spare_
set spare_layers M2-M3
flow_read_routed_top $::env(START_DEF) $sdc_file
set block [ord::get_db_block]

# TILE ABSTRACT
# The release 1.2 tile has new wiring under its abstract, where the top may
# have routed over the release 1.0 tile. Each top net that the check finds
# against the new abstract is routed again with the spares.
detailed_route -check_only -output_drc $report_dir/eco_tile_check_drc.rpt -verbose 0
set clashing {}
set in [open $report_dir/eco_tile_check_drc.rpt]
while {[gets $in line] >= 0} {
    if {[regexp {srcs:.*net:(\S+)} $line -> name]} { dict set clashing $name [$block findNet $name] }
}
close $in
puts "spares: [dict size $clashing] top nets clash with the release 1.2 tile: [lsort [dict keys $clashing]]"

# UNITS
proc unit_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

set units [list \
    [list apb pclk [unit_cells {^u_apb_regs\.}]] \
    [list crossing pclk [unit_cells {^u_cdc\.}]] \
    [list sequencer clk [unit_cells {^u_seq\.}]] \
    [list out_banks clk [unit_cells {^u_out_bank[01]\.}]] \
    [list kernel_buffer clk [unit_cells {^u_kbuf\.}]]]
foreach bank {0 1 2 3} {
    lappend units [list act_bank$bank clk [unit_cells "^u_act_bank$bank\\."]]
}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lappend units [list skid_lanes[join $pair {}] clk [unit_cells "^g_lane\\\\?\\\[\[[join $pair {}]\]\\\\?\\\]\\.u_skid\\."]]
}
foreach unit $units {
    puts "unit [lindex $unit 0]: [llength [lindex $unit 2]] cells"
}

# SPARE GROUPS
set in [open $::env(SYNTH_NETLIST)]
set synthesized [regexp -all -line {^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(} [read $in]]
close $in
set minimum [expr {int(ceil($synthesized * $::env(SPARE_SHARE_PCT) / 100.0))}]
puts "spares: at least $minimum spare cells for $synthesized synthesized cells"

global_route -start_incremental
lassign [flow_add_spares $units $::env(SPARE_REACH) $minimum clk $prefix $report_dir/spare_groups.txt] spare_cells touched_nets
global_connect

# ROUTING
# The tie nets stay on M2 and M3, as in the tile.
layout_keep_net_layers [lsearch -all -inline -glob [lmap net $touched_nets {$net getName}] ${prefix}*] $spare_layers
set touched_nets [lsort -unique [concat $touched_nets [dict values $clashing]]]
puts "spares: [llength $spare_cells] cells, [llength $touched_nets] nets routed"
flow_finish_spares $touched_nets $build_dir $report_dir $signal_layers $fill_cells

# FINAL
flow_check_top_design $unread_inputs
flow_report final $report_dir/6_final.txt
flow_report_clocks $report_dir/6_final
flow_report_tile_clocks $report_dir/6_final.clock
