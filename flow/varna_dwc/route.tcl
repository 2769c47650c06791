set corners {SS FF}
source flow/varna_dwc/setup.tcl

read_db $build_dir/4_cts.odb
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5

# The tiles' timing views raise notes of their own at the first timing
# update, which the strict reading of the constraints would take for
# warnings of its own. Timing is therefore brought up with the ideal clocks
# before the budgets are read against the built tree.
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
flow_read_sdc $sdc_file
unset_dont_use $sized_from_cts

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clock trunks on M4 to M7, under the M8 and
# M9 grid. Global routing stops with an error where overflow is left, so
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
# Buffers that repair put into a lane fence leave it before legalizing.
flow_unfence_others $lane_pattern
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
flow_check_top_design $unread_inputs
flow_report grt $report_dir/5_1_grt.txt
flow_check_antennas $report_dir/5_1_grt_antenna.rpt global
write_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
# The tiles' abstracts cover some of their own pins with obstructions, so
# that a wire which ends on such a pin breaks the end-of-line spacing to
# them unless it stops short, and the wires around may leave the router no
# such way in. Nets near a marker are therefore routed again.
flow_detailed_route $report_dir/5_2_route_drc.rpt $signal_layers $route_rounds
flow_check_antennas $report_dir/5_2_route_antenna.rpt detailed
write_db $build_dir/5_2_route.odb

# POWER RECOVERY
if {$power_recovery} {
    source flow/lib/power_recovery.tcl
    power_recover $sdc_file $build_dir/5_3_power.spef $report_dir/5_3_power.txt $setup_margin $hold_margin $signal_layers
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL
flow_write_final $build_dir/6_final
flow_check_top_design $unread_inputs
flow_report final $report_dir/6_final.txt
flow_report_clocks $report_dir/6_final
flow_report_tile_clocks $report_dir/6_final.clock
