set corners {SS FF}
source flow/varna_dwc/setup.tcl
source flow/lib/spares/spares.tcl
source flow/lib/spares/reach_trial.tcl
source tools/hooks/eco.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# START
# A copy of the routed release 1.2 top is read from its DEF under the
# release 1.2 tile's abstract and timing views (TILE_VIEWS), like its stage.
flow_read_routed_top $::env(START_DEF) $sdc_file

# TRIALS
set fractions {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0 1.1 1.2 1.3 1.4 1.5}
reach_trials varna_dwc spare_ $::env(SPARE_REACH) $fractions clk $signal_layers M2-M3 $build_dir $report_dir
