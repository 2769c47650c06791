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
flow_unfence_others $lane_pattern
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
flow_check_top_design $unread_inputs
flow_report grt $report_dir/5_1_grt.txt

# ASAP7 has no antenna rules, so the check passes on any route. It stays in
# so that a kit with rules stops here.
set antennas [check_antennas -report_file $report_dir/5_1_grt_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations on the global routes"
}
write_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
set drc_report $report_dir/5_2_route_drc.rpt
set route_options [list -output_drc $drc_report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1]
detailed_route {*}$route_options

# The tiles' abstracts cover some of their own pins with obstructions, so
# that a wire which ends on such a pin breaks the end-of-line spacing to
# them unless it stops short, and the wires around may leave the router no
# such way in. Every net with wire within a micron of a marker is taken up
# and routed again, twice at most.
set block [ord::get_db_block]
file delete {*}[glob -nocomplain $report_dir/5_2_route_drc_*.rpt]
for {set round 1} {$round <= 2 && [file size $drc_report] > 0} {incr round} {
    file copy -force $drc_report $report_dir/5_2_route_drc_$round.rpt
    set nets [flow_nets_near_markers $drc_report 1.0]
    puts "routing [llength $nets] nets again: [join [lrange [lmap net $nets {$net getName}] 0 19] { }]"
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$route_options
}
if {[file size $drc_report] > 0} {
    error "detailed routing left violations, see $drc_report"
}
set antennas [check_antennas -report_file $report_dir/5_2_route_antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations on the detailed routes"
}
write_db $build_dir/5_2_route.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/6_final.spef
}
flow_check_top_design $unread_inputs
flow_report final $report_dir/6_final.txt

# CLOCK REPORTS
set clock_report $report_dir/6_final.clock
file delete $clock_report
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $clock_report
    report_clock_skew -scenes $scene -digits 1 >> $clock_report
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $report_dir/6_final_hold_$scene.paths
}
flow_report_tile_clocks $clock_report
