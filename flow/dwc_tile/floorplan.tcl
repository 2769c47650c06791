source flow/dwc_tile/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
flow_read_sdc $sdc_file

# OUTLINE
# The outline is frozen. The report gives the utilization that this netlist
# is expected to reach in it, after the scan swap and the growth.
set db [ord::get_db]
set synth_area [flow_cell_area]
set scan_growth 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set plain [$inst getMaster]
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / 1e6}]
    incr flops
}
set final_area [expr {($synth_area + $scan_growth) * (1 + $growth)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

set outline [open $report_dir/2_floorplan.outline w]
puts $outline "synthesized_area_um2 [format %.1f $synth_area]"
puts $outline "flops $flops"
puts $outline "scan_growth_um2 [format %.1f $scan_growth]"
puts $outline "final_area_um2 [format %.1f $final_area]"
puts $outline "expected_utilization_pct [format %.1f [expr {100 * $final_area / ($core_width * $core_height)}]]"
puts $outline "core_um [format %.3f $core_width] x [format %.3f $core_height]"
puts $outline "die_um [format %.3f $die_width] x [format %.3f $die_height]"
close $outline

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# CHAIN PINS
# Lane c of the partial sums is the band c of four, counted from the south,
# and carries its 32 sum bits, its valid bit, the 16 weight bits of column c
# and scan chain c. The chain-out pins stand at the heights of the chain-in pins.
set lane_height [expr {($core_uy - $core_ly) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set ports [list "scan_in\[$lane\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend ports "psum_in_data\[[expr {32 * $lane + $bit}]\]"
        if {$bit % 2 == 1} {
            set byte_bit [expr {$bit / 2}]
            set weight_bit [expr {$byte_bit < 8 ? 8 * $lane + $byte_bit : 32 + 8 * $lane + $byte_bit - 8}]
            lappend ports "wgt_in_data\[$weight_bit\]"
        }
    }
    lappend ports "psum_in_tok\[$lane\]"
    # The last and swap tokens and the weight shift sit at the middle of the edge.
    if {$lane == 1} { lappend ports "psum_in_tok\[4\]" }
    if {$lane == 2} { set ports [linsert $ports 0 wgt_in_valid "psum_in_tok\[5\]"] }
    set low [expr {$core_ly + $lane * $lane_height}]
    flow_place_edge_pins east $pin_layer_horizontal $ports [flow_spread $low [expr {$low + $lane_height}] [llength $ports]]
    foreach port $ports {
        regsub {_in(_|\[|$)} $port {_out\1} out
        flow_place_edge_pins west $pin_layer_horizontal [list $out] [list [flow_pin_y $port]]
    }
}

# SOUTH PINS
# Array row r is the strip r of four, counted from the east, and takes byte r
# of act_in_data. The tag and the controls sit in the two middle strips,
# around the clock.
set strip_width [expr {($core_ux - $core_lx) / 4.0}]
set controls {
    {}
    {act_in_valid act_in_tag[0] act_in_tag[1] act_in_tag[2] act_in_tag[3] act_in_tag[4] act_in_tag[5] act_in_tag[6] act_in_tag[7]}
    {rst_n scan_en cfg_mode cfg_tile_id[0] cfg_tile_id[1] cfg_tile_id[2]}
    {}
}
for {set row 0} {$row < 4} {incr row} {
    set data [lmap bit {0 1 2 3 4 5 6 7} {format "act_in_data\[%d\]" [expr {8 * $row + $bit}]}]
    set ports {}
    foreach bit $data control [lindex $controls $row] {
        if {$bit ne ""} { lappend ports $bit }
        if {$control ne ""} { lappend ports $control }
    }
    set high [expr {$core_ux - $row * $strip_width}]
    flow_place_edge_pins south $pin_layer_vertical $ports [flow_spread [expr {$high - $strip_width}] $high [llength $ports]]
}
flow_place_edge_pins south $pin_layer_vertical clk [expr {($core_lx + $core_ux) / 2.0}]

# SCAN
# SI is tied low until the chains are stitched after global placement.
set block [ord::get_db_block]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm L] connect $tie_net
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped [flow_scan_swap $scan_en_net $tie_net]

# REGISTER FILE REGION
# Every cell under u_rf stays in a box at the centre of the core, sized for
# the file's own cells and held to a third of the core.
set rf_area [expr {[flow_cell_area u_rf.*] * (1 + $growth)}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set rf_box_area [expr {min($rf_area / $rf_density, $rf_share_max * $core_area)}]
set rf_aspect [expr {100.0 / 64.0}]
set site_width 0.054
set row_height 0.27
set rf_width [expr {$site_width * floor(sqrt($rf_box_area / $rf_aspect) / $site_width)}]
set rf_height [expr {$row_height * floor($rf_box_area / $rf_width / $row_height)}]
set rf_lx [expr {$core_lx + $site_width * round(($core_ux - $core_lx - $rf_width) / 2 / $site_width)}]
set rf_ly [expr {$core_ly + $row_height * round(($core_uy - $core_ly - $rf_height) / 2 / $row_height)}]
set rf_box [list $rf_lx $rf_ly [expr {$rf_lx + $rf_width}] [expr {$rf_ly + $rf_height}]]
set rf_cells [flow_fence u_rf $rf_box u_rf.*]

set outline [open $report_dir/2_floorplan.outline a]
puts $outline "scan_flops $swapped"
puts $outline "rf_cells $rf_cells"
puts $outline "rf_box_um [lmap value $rf_box {format %.3f $value}]"
puts $outline "rf_share_pct [format %.1f [expr {100.0 * $rf_width * $rf_height / $core_area}]]"
close $outline

# TAPS AND GRID
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/dwc_tile/pdn.tcl

flow_report floorplan $report_dir/2_floorplan.txt 0
write_db $build_dir/2_floorplan.odb
