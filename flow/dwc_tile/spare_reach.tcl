set corners {SS FF}
source flow/dwc_tile/setup.tcl
source flow/lib/spares/spares.tcl
source flow/lib/spares/reach_trial.tcl
source tools/hooks/eco.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# START
# A copy of the routed release 1.2 tile, which the trials change.
read_db $::env(START_DB)
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRIALS
# From a tenth of the reach to one and a half times it.
set fractions {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0 1.1 1.2 1.3 1.4 1.5}
reach_trials dwc_tile spare_ $::env(SPARE_REACH) $fractions clk $signal_layers M2-M3 $build_dir $report_dir
