set corners {SS FF}
source flow/dwc_tile/setup.tcl
source flow/lib/spares/spares.tcl
source flow/lib/spares/reach_trial.tcl
source flow/lib/spares/grade_reach.tcl
source tools/hooks/eco.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# START
# A copy of the routed grade tile, which the trials change.
read_db $::env(START_DB)
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRIALS
set fractions [spare_reach_round spare_ $::env(REACH_ROUND) $::env(REACH_ROUNDS)]
reach_trials dwc_tile spare_ $::env(SPARE_REACH) $fractions clk $signal_layers M2-M3 $build_dir $report_dir
