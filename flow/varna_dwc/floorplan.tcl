source flow/varna_dwc/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file

# OUTLINE
# The outline is frozen. The report gives the utilization that this netlist
# is expected to reach in it, and the width that the row of tiles needs.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    if {[$master getName] eq "dwc_tile"} {
        set tile_area [expr {$tile_area + $area}]
        set tile_master $master
    } elseif {[$master getName] in $srams} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu) ** 2}]
    incr flops
}
set final_cell_area [expr {($cell_area + $scan_growth) * (1 + $growth)}]

set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set row_width [expr {$column_width + $column_gap + 8 * $tile_width + 7 * $tile_channel + $east_gap}]

set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$row_width > $core_width} {
    error "the row of tiles needs [format %.3f $row_width] um, the frozen core is [format %.3f $core_width] um wide"
}

set outline [open $report_dir/2_floorplan.outline w]
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "flops $flops"
puts $outline "scan_growth_um2 [format %.1f $scan_growth]"
puts $outline "final_cell_area_um2 [format %.1f $final_cell_area]"
puts $outline "sram_area_um2 [format %.1f $sram_area]"
puts $outline "tile_area_um2 [format %.1f $tile_area]"
puts $outline "tile_um [format %.3f $tile_width] x [format %.3f $tile_height]"
puts $outline "expected_utilization_pct [format %.1f [expr {100 * ($final_cell_area + $sram_area + $tile_area) / ($core_width * $core_height)}]]"
puts $outline "row_width_um [format %.3f $row_width]"
puts $outline "core_um [format %.3f $core_width] x [format %.3f $core_height]"
puts $outline "die_um [format %.3f $die_width] x [format %.3f $die_height]"
puts $outline "aspect [format %.2f [expr {$core_width / $core_height}]]"
puts $outline "south_band_um [format %.3f [expr {$core_height - $tile_height}]]"
close $outline

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS AND PINS
source flow/varna_dwc/macros.tcl
source flow/varna_dwc/pins.tcl

# SCAN
# Every DFFHQN becomes its SDFH twin, SE on scan_en. The swap makes new
# instances, so it comes ahead of the fences. Until the chains are
# stitched each SI takes its own flop's D net, which times like D and needs
# no tie tree across the die.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm L] connect $tie_net
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped [flow_scan_swap $scan_en_net $tie_net]
foreach iterm [$tie_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set data [[[$iterm getInst] findITerm D] getNet]
    if {$data eq "NULL"} continue
    $iterm disconnect
    $iterm connect $data
}
if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

# LANE GROUPS
# The skid slice of lane group g holds its port registers, so it stays under
# tile g, below the input-row banks, beside its own pins. Its pipelines to
# the west column and to the kernel buffer are free to spread along the way.
# Instance names keep the netlist's escaped brackets.
set bank_bottoms [lmap m {0 1 2 3} {lindex [inst_box [dict get $memories u_act_bank$m]] 1}]
set lane_top [expr {[tcl::mathfunc::min {*}$bank_bottoms] - $macro_halo}]
set outline [open $report_dir/2_floorplan.outline a]
for {set g 0} {$g < 8} {incr g} {
    lassign [inst_box [dict get $tiles $g]] lx - ux -
    set cells [flow_fence lane$g [list $lx $core_ly $ux $lane_top] [format {g_lane\\\[%d\\\].u_skid.*} $g]]
    puts $outline "lane$g [format {%.3f %.3f %.3f %.3f} $lx $core_ly $ux $lane_top] $cells"
}
close $outline

# TAPS AND GRID
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/varna_dwc/pdn.tcl

set outline [open $report_dir/2_floorplan.outline a]
puts $outline "scan_flops $swapped"
close $outline

flow_report floorplan $report_dir/2_floorplan.txt 0
write_db $build_dir/2_floorplan.odb
