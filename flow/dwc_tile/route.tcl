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
flow_check_antennas $report_dir/5_1_grt_antenna.rpt global
write_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
flow_detailed_route $report_dir/5_2_route_drc.rpt $signal_layers 0
flow_check_antennas $report_dir/5_2_route_antenna.rpt detailed
write_db $build_dir/5_2_route.odb

# FILL
# Every row is filled around the taps.
filler_placement $fill_cells
global_connect
check_placement

# FINAL
flow_write_final $build_dir/6_final
flow_check_design
flow_report final $report_dir/6_final.txt
flow_report_clocks $report_dir/6_final
