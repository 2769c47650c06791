source flow/dwc_tile/setup.tcl
source flow/lib/spares/grade_reach.tcl

# START
# The grade's routed tile with its extracted parasitics, timed at SS.
read_db $::env(START_DB)
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
read_spef $::env(START_SPEF)

spare_slack_budget spare_ $report_dir/spare_budget.txt
