set corners {SS FF}
source flow/dwc_tile/setup.tcl

read_db $build_dir/3_place.odb
flow_read_sdc $sdc_file
flow_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
layout_aim_signoff
unset_dont_use $sized_from_cts

# The trunks of the tree are routed on M4 to M6, so clock wires are estimated
# at the values of M5 (19 ohm/um) rather than the platform's clock average of
# 51 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK TREE
# One tree from clk through the eight clock gates. The gated branches are
# balanced against each other and against the free flops of the control.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_pins \
    {*}[layout_clock_tree_bounds $clock_max_skew $clock_max_slew]
estimate_parasitics -placement
repair_clock_nets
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
detailed_placement
check_placement

estimate_parasitics -placement
flow_check_design
flow_report cts $report_dir/4_cts.txt
file delete $report_dir/4_cts.clock
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report_dir/4_cts.clock
    report_clock_skew -scenes $scene -digits 1 >> $report_dir/4_cts.clock
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $report_dir/4_cts_hold_$scene.paths
}

write_db $build_dir/4_cts.odb
