source flow/lib/flow.tcl

set design varna_dwc
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file constraints/varna_dwc.func.sdc
file mkdir $report_dir

set_thread_count 8

set corner SS
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
flow_read_platform $corner

# MACROS
# The SRAMs have a typical view only. The tile's abstract comes from its own
# flow, one Liberty view a corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set srams {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
    read_liberty $platform/lib/NLDM/$sram.lib
}
set tile_views build/dwc_tile/views
if {[info exists ::env(TILE_VIEWS)]} { set tile_views $::env(TILE_VIEWS) }
read_lef $tile_views/dwc_tile.lef
read_liberty $tile_views/dwc_tile_[string tolower $corner].lib

# Scan flops and clock gates come only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set utilization 0.52                ;# cells, SRAMs and tiles over the core
set growth 0.30                     ;# tree, repair and SRAM hold buffers over the scan netlist
set aspect 3.5                      ;# core width over height
set core_margin 0.54                ;# die edge to core, both ways
set column_width 50.0               ;# west column: output banks, APB, CDC, sequencer
set tile_channel 8.0                ;# between neighbouring tiles
set column_gap 8.0                  ;# west column to u_tile7
set east_gap 6.0                    ;# u_tile0 to the east edge, for the weight chain feed
set kbuf_strip 12.0                 ;# logic east of the kernel buffer's pins
set macro_halo 1.08                 ;# rows kept off every macro edge
set pin_room 4.32                   ;# strip along each SRAM pin edge kept for hold buffers
set tap_distance 25                 ;# the kit's tap rule

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_south M5
set pin_layer_west M4

# PLACEMENT
set place_density 0.60
