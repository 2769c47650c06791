source flow/lib/flow.tcl
source flow/varna_dwc/procs.tcl
source tools/hooks/layout.tcl

set design varna_dwc
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file constraints/varna_dwc.func.sdc
file mkdir $report_dir

set_thread_count 8

# CORNERS
# A stage that repairs timing sets its corners before it sources this file.
# Every other session reads one corner.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
if {![info exists corners]} { set corners [list $corner] }
flow_read_platform $corners

# MACROS
# The SRAMs have a typical view only, which every corner reads. The tile's
# abstract comes from its own flow, one Liberty view a corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set srams {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
set tile_views build/dwc_tile/views
if {[info exists ::env(TILE_VIEWS)]} { set tile_views $::env(TILE_VIEWS) }
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}
read_lef $tile_views/dwc_tile.lef
foreach view $corners {
    set options {}
    if {[llength $corners] > 1} { set options [list -corner [dict get {SS slow TT typical FF fast} $view]] }
    foreach sram $srams {
        read_liberty {*}$options $platform/lib/NLDM/$sram.lib
    }
    read_liberty {*}$options $tile_views/dwc_tile_[string tolower $view].lib
}

# Scan flops and clock gates come only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# From the clock tree on, repair may size the scan flops.
set sized_from_cts {SDFH*_ASAP7*}

# The register block ignores the two low address bits, so they have no load.
set unread_inputs {paddr[0] paddr[1]}

# FLOORPLAN
# The outline is frozen. Its derivation from the measured areas is in the
# specification, section Floorplan.
set die_width 513.378
set die_height 144.450
set core_margin 0.54                ;# die edge to core, both ways
set utilization 0.52                ;# cells, SRAMs and tiles over the core
set growth 0.30                     ;# tree, repair and SRAM hold buffers over the scan netlist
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
set spare_reach 0                   ;# reach of the spare groups placed with the cells, none at 0
set lane_pattern {g_lane\\\[*\\\].u_skid.*}  ;# the fenced skid slices, brackets escaped

# SCAN
# The tiles' chains 0 to 3 are joined in the netlist. The top's own flops
# form chains 4 to 7 on clk and chain 8 on pclk.
set scan_clock_inputs {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set scan_clock_outputs {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set scan_apb_inputs {scan_in[8]}
set scan_apb_outputs {scan_out[8]}

# CLOCK TREE
# LVT buffers as in the tile. The SRAM clock pins are left out of the tree
# and joined to its register leaves afterwards.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30               ;# register and tile pins, insertion delays counted
set clock_max_slew 54               ;# at the register clock pins at SS, nine tenths of the SDC's limit
set sram_clock_pins {clk wclk rclk}
set sram_clock_buffer {}            ;# master of the buffer that takes an SRAM clock pin, else that of its leaf

# REPAIR
set setup_margin 10
set hold_margin 10

# ROUTING AND FILL
set route_adjustment 0.25           ;# share of each layer's tracks kept from global routing
set power_recovery 0                ;# slower thresholds and smaller sizes by slack after detailed routing, at 1
set route_rounds 2                  ;# rounds of detailed routing again around its markers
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
