set corners {SS FF}
source flow/dwc_tile/setup.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5
layout_aim_signoff
unset_dont_use $sized_from_cts

# GLOBAL ROUTE
# Signals stay on M2 to M6 and clock trunks on M4 to M6, nothing above the M6
# supply pins. Global routing stops with an error where overflow is left, so
# congestion is judged here, ahead of detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report grt_before_repair $report_dir/5_1_grt_before_repair.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
flow_check_design
flow_report grt $report_dir/5_1_grt.txt

# ASAP7 has no antenna rules, so the check passes on any route; it stays in
# so that a kit with rules stops here.
set antennas [check_antennas -report_file $report_dir/5_1_grt_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations on the global routes"
}
write_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
if {[file size $report_dir/5_2_route_drc.rpt] > 0} {
    error "detailed routing left violations, see $report_dir/5_2_route_drc.rpt"
}
set antennas [check_antennas -report_file $report_dir/5_2_route_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations on the detailed routes"
}
write_db $build_dir/5_2_route.odb

# FILL
# Every row is filled around the taps.
filler_placement $fill_cells
global_connect
check_placement

# FINAL
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/6_final.spef
}
flow_check_design
flow_report final $report_dir/6_final.txt
file delete $report_dir/6_final.clock
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_dir/6_final.clock
    report_clock_skew -scenes $scene -digits 1 >> $report_dir/6_final.clock
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $report_dir/6_final_hold_$scene.paths
}
