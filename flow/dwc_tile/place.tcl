source flow/dwc_tile/setup.tcl

read_db $build_dir/2_floorplan.odb
flow_read_sdc $sdc_file
flow_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every step aims at the slack that sign-off will read, crosstalk included.
layout_aim_signoff

# The tied SI net stays whole until the chains are stitched, so that repair
# gives it no tie cell for each flop.
set_dont_touch [get_nets scan_si_tie]

# GLOBAL PLACEMENT
# Clocks are ideal until the tree is built.
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The chains enter on the east edge and leave on the west, as the partial sums
# do. Empty stripes still turn the walk here, which keeps the signed-off order.
unset_dont_touch [get_nets scan_si_tie]
set flops [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set chain_lengths [flow_scan_stitch $flops $scan_inputs $scan_outputs east west turn]
puts "scan chains of [join $chain_lengths {, }] flops"

# SPARE GROUPS
# A level that sets spare_reach places its spare groups here, off the chains
# and before repair and legalization, which then take them in.
if {$spare_reach > 0} {
    source flow/lib/spares/place_groups.tcl
    spare_place_groups $spare_units $spare_reach $spare_share_pct $spare_fences spare_ \
        $build_dir/1_synth.v $report_dir/spare_groups.txt
}

# PORT BUFFERS
# Both directions are named, so that ports whose outside the constraints give
# get a buffer too.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
flow_check_design
flow_report place $report_dir/3_place.txt

# Settings that the floorplan check holds the placed tile to.
set settings [open $report_dir/3_place.settings w]
puts $settings "die_um $die_width $die_height"
puts $settings "utilization_pct [expr {100 * $utilization}]"
puts $settings "signal_layers $signal_layers"
puts $settings "clock_layers $clock_layers"
puts $settings "rf_pattern u_rf.*"
puts $settings "rf_share_max_pct [expr {100 * $rf_share_max}]"
puts $settings "scan_chains [join $chain_lengths ,]"
close $settings

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# The same placement by the Liberty tables alone, for comparison.
layout_aim_tables
estimate_parasitics -placement
set plain [open $report_dir/3_place.txt a]
puts $plain "setup_wns_plain_ps [format %.1f [worst_slack -max]]"
puts $plain "setup_tns_plain_ps [format %.1f [total_negative_slack -max]]"
close $plain
