source flow/varna_dwc/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
flow_set_rc
# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Clocks are ideal until the tree is built.
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Each clock has its own chains. The synchronizers and the three
# asynchronously cleared interface flops have no scan twin, so no chain
# reaches them.
set clock_chains [flow_scan_stitch [flow_clock_registers clk SDFH*] $scan_clock_inputs $scan_clock_outputs west west]
set apb_chains [flow_scan_stitch [flow_clock_registers pclk SDFH*] $scan_apb_inputs $scan_apb_outputs west west]
puts "scan chains of [join [concat $clock_chains $apb_chains] {, }] flops"
puts "[flow_unfence_others $lane_pattern] buffers taken out of the lane fences"

# SPARE GROUPS
# A level that sets spare_reach places its spare groups here, off the chains
# and before repair and legalization, which then take them in.
if {$spare_reach > 0} {
    source flow/lib/spares/place_groups.tcl
    spare_place_groups $spare_units $spare_reach $spare_share_pct $spare_fences spare_ \
        $build_dir/1_synth.v $report_dir/spare_groups.txt
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, also where its register
# stands next to the pin. Both directions are named, so that ports whose
# outside the constraints give get one too.
buffer_ports -inputs -outputs

estimate_parasitics -placement
flow_report global_place $report_dir/3_1_global_place.txt
write_db $build_dir/3_1_global_place.odb

# REPAIR
repair_design
estimate_parasitics -placement
flow_report repair $report_dir/3_2_repair.txt
write_db $build_dir/3_2_repair.odb

# TIMING REPAIR
# The top's ports, pipelines and scan_en span the die. Their repeaters are
# sized for timing here, since the tree changes none of them.
repair_timing -setup
estimate_parasitics -placement
flow_report timing_repair $report_dir/3_3_timing_repair.txt
write_db $build_dir/3_3_timing_repair.odb

# LEGALIZATION
flow_unfence_others $lane_pattern
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
flow_report place $report_dir/3_place.txt
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# UTILIZATION
# Standard cells (taps among them), SRAMs and tiles over the core. Slacks
# above are taken with ideal clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas {cells 0.0 taps 0.0 srams 0.0 tiles 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cells
    if {[$master getName] eq "dwc_tile"} {
        set kind tiles
    } elseif {[$master getName] in $srams} {
        set kind srams
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind taps
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
}
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set out [open $report_dir/3_place.txt a]
puts $out "clocks ideal"
dict for {kind area} $areas { puts $out "${kind}_area_um2 [format %.1f $area]" }
puts $out "core_area_um2 [format %.1f [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]]"

# SCAN
puts $out "scan_chains [join [concat $clock_chains $apb_chains] ,]"
lassign [flow_buffer_tree [[$block findBTerm scan_en] getNet]] buffers levels pins
puts $out "scan_en_tree $buffers buffers, $levels levels, $pins pins"
close $out

# Settings that the floorplan check holds the placed top to.
set settings [open $report_dir/3_place.settings w]
puts $settings "die_um $die_width $die_height"
puts $settings "utilization_pct [expr {100 * $utilization}]"
puts $settings "signal_layers $signal_layers"
puts $settings "clock_layers $clock_layers"
close $settings

# CONSTRAINTS
# Inputs without a delay and endpoints without a check, for the record.
# The resets have no input delay, since a maximum delay bounds them.
check_setup -verbose > $report_dir/3_place.check

# PORT AND CROSSING PATHS
set paths $report_dir/3_place.ports
report_checks -path_delay max -from [get_ports res_ready] -digits 1 > $paths
foreach ports {{act_valid act_data[*] wgt_valid wgt_data[*]} irq {act_ready wgt_ready res_valid res_data[*]}} {
    report_checks -path_delay max -through [get_ports $ports] -digits 1 >> $paths
}
report_checks -path_delay max -from [get_clocks pclk] -to [get_clocks clk] -digits 1 >> $paths
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks pclk] -digits 1 >> $paths
report_checks -path_delay max -from [get_ports {rst_n presetn}] -digits 1 >> $paths
