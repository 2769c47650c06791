set corners {SS FF}
source flow/varna_dwc/setup.tcl
source flow/lib/spares/spares.tcl
source flow/lib/spares/reach_trial.tcl
source flow/lib/spares/grade_reach.tcl
source tools/hooks/eco.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# START
# A copy of the routed grade top, read from its DEF under the grade tile's
# abstract and timing views (TILE_VIEWS).
flow_read_routed_top $::env(START_DEF) $sdc_file

# TRIALS
set fractions [spare_reach_round spare_ $::env(REACH_ROUND) $::env(REACH_ROUNDS)]
reach_trials varna_dwc spare_ $::env(SPARE_REACH) $fractions clk $signal_layers M2-M3 $build_dir $report_dir
