source flow/lib/flow.tcl

set design dwc_tile
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file constraints/dwc_tile.func.sdc
file mkdir $report_dir

set_thread_count 8

set corner SS
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
flow_read_platform $corner

# Scan flops and clock gates come only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set utilization 0.54                ;# standard cells over the core, after growth
set growth 0.10                     ;# tree, repair and hold buffers over the scan netlist
set aspect [expr {100.0 / 64.0}]    ;# core height over width
set core_margin 0.54                ;# die edge to core, both ways
set rf_density 0.60                 ;# register-file cells over its region
set rf_share_max [expr {1.0 / 3}]   ;# register-file region over the core
set tap_distance 25                 ;# the kit's tap rule

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M3
set pin_layer_horizontal M4

# PLACEMENT
set place_density 0.65
