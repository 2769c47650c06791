source flow/lib/flow.tcl
source tools/hooks/layout.tcl

set design dwc_tile
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file constraints/dwc_tile.func.sdc
file mkdir $report_dir

set_thread_count 8

# CORNERS
# A stage that repairs timing sets its corners before it sources this file.
# Every other session reads one corner.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
if {![info exists corners]} { set corners [list $corner] }
flow_read_platform $corners

# Scan flops and clock gates come only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# From the clock tree on, repair may size them, but never into falling-edge
# flops or gates for another duty cycle. Sized in placement already, they cost
# the placed tile 60 ps of slack and the tree stage a quarter more hold buffers.
set sized_from_cts {SDFH*_ASAP7* ICGx1_* ICGx2_* ICGx3_* ICGx4_* ICGx5_*}

# FLOORPLAN
# The outline is frozen. Its derivation from the synthesized area is in the
# specification, section Floorplan.
set die_width 49.032
set die_height 76.140
set core_margin 0.54                ;# die edge to core, both ways
set utilization 0.54                ;# standard cells over the core, after growth
set growth 0.10                     ;# tree, repair and hold buffers over the scan netlist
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
set spare_reach 0                   ;# reach of the spare groups placed with the cells, none at 0
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# CLOCK TREE
# LVT buffers take the insertion delay at SS from about 260 to 200 ps, which
# also saves about a quarter of the hold buffers.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25               ;# whole tree, gated branches included
set clock_max_slew 54               ;# at the register clock pins at SS, nine tenths of the SDC's limit
# Leaves of up to 64 pins in the register file's dense fence arrived 20 ps
# after the rest of the tree with slews up to 76 ps, so a leaf drives fewer.
set clock_leaf_pins 40

# REPAIR
# Flat timing at the top reads hold inside a block a few ps worse than the
# block alone, so the tile keeps 10 ps in hand.
set setup_margin 10
set hold_margin 10

# ROUTING AND FILL
set route_adjustment 0.25           ;# share of each layer's tracks kept from global routing
set power_recovery 0                ;# slower thresholds and smaller sizes by slack after detailed routing, at 1
set edge_keepout 0                  ;# microns of the east and west edges kept from signal wires
# Each threshold has its own fill, so that the implant stays whole beside its cells.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# SPEED GRADE
# A speed grade of the level is this flow with its own settings, which
# FLOW_SETTINGS names and which change the values above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
