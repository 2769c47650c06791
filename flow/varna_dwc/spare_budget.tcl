source flow/varna_dwc/setup.tcl
source flow/lib/spares/grade_reach.tcl

# START
# A routed top is timed with its extracted parasitics, a top after the clock
# tree with parasitics estimated from placement. As in the routing stage,
# timing is first brought up with ideal clocks, so that the tiles' notes at
# the first update do not fail the reading of the constraints.
read_db $::env(START_DB)
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
flow_read_sdc $sdc_file
if {[info exists ::env(START_SPEF)] && $::env(START_SPEF) ne ""} {
    read_spef $::env(START_SPEF)
} else {
    estimate_parasitics -placement
}

spare_slack_budget spare_ $report_dir/spare_budget.txt
