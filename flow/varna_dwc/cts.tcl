set corners {SS FF}
source flow/varna_dwc/setup.tcl

read_db $build_dir/3_place.odb
flow_read_sdc $sdc_file
flow_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use $sized_from_cts

# The trunks of the tree are routed on M4 to M7, so clock wires are estimated
# at the values of M5 (19 ohm/um) rather than the platform's clock average of
# 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the tiles' early macro tree. They
# are taken off clk here and hung on the register tree below, so that they
# are clocked with the registers that feed them and take their data.
set detached [flow_detach_pins $srams $sram_clock_pins]

# CLOCK TREES
# clk reaches the eight tiles and the top's registers, pclk the APB block.
# The tiles' clock pins are balanced by the insertion delay of their timing
# views, so that their registers are clocked with the top's.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[layout_clock_tree_bounds $clock_max_skew $clock_max_slew]
flow_attach_beside_leaves $detached $sram_clock_buffer
global_connect
estimate_parasitics -placement
repair_clock_nets
flow_unfence_others $lane_pattern
detailed_placement

# PORT BUDGETS
# The budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
flow_read_sdc $sdc_file
estimate_parasitics -placement
flow_report cts_tree $report_dir/4_cts_tree.txt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
flow_unfence_others $lane_pattern
detailed_placement
check_placement

estimate_parasitics -placement
flow_check_top_design $unread_inputs
flow_report cts $report_dir/4_cts.txt

# CLOCK REPORTS
set clock_report $report_dir/4_cts.clock
file delete $clock_report
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $clock_report
    report_clock_skew -scenes $scene -digits 1 >> $clock_report
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $report_dir/4_cts_hold_$scene.paths
}
flow_report_tile_clocks $clock_report

write_db $build_dir/4_cts.odb
