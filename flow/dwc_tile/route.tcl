set corners {SS FF}
source flow/dwc_tile/setup.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5
layout_aim_signoff
unset_dont_use $sized_from_cts

# EDGE KEEP-OUT
# Where edge_keepout is set, signal wires stay that far from the east and west
# edges on M5 and M6, beside which the top runs its straps, and on M4 reach
# each edge pin along the pin's own track, so that the abstract gives the top
# the pin and its wire as one shape to land on.
if {$edge_keepout > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keep [expr {round($edge_keepout * $dbu)}]
    set strips [list [list [$die xMin] [expr {[$die xMin] + $keep}]] [list [expr {[$die xMax] - $keep}] [$die xMax]]]
    foreach name {M5 M6} {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach strip $strips {
            lassign $strip x0 x1
            odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
        }
    }
    set layer [[ord::get_db_tech] findLayer M4]
    set space [expr {3 * [$layer getSpacing]}]
    foreach strip $strips {
        lassign $strip x0 x1
        set cuts {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M4" || [$box xMax] < $x0 || [$box xMin] > $x1} continue
                    lappend cuts [list [expr {[$box yMin] - $space}] [expr {[$box yMax] + $space}]]
                }
            }
        }
        set low [$die yMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut bottom top
            if {$bottom > $low} { odb::dbObstruction_create $block $layer $x0 $low $x1 $bottom }
            set low [expr {max($low, $top)}]
        }
        if {$low < [$die yMax]} { odb::dbObstruction_create $block $layer $x0 $low $x1 [$die yMax] }
    }
}

# GLOBAL ROUTE
# Signals stay on M2 to M6 and clock trunks on M4 to M6, nothing above the M6
# supply pins. Global routing stops with an error where overflow is left, so
# congestion is judged here, ahead of detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report grt_before_repair $report_dir/5_1_grt_before_repair.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
flow_check_design
flow_report grt $report_dir/5_1_grt.txt
flow_check_antennas $report_dir/5_1_grt_antenna.rpt global
write_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
flow_detailed_route $report_dir/5_2_route_drc.rpt $signal_layers 0
flow_check_antennas $report_dir/5_2_route_antenna.rpt detailed
write_db $build_dir/5_2_route.odb

# POWER RECOVERY
if {$power_recovery} {
    source flow/lib/power_recovery.tcl
    power_recover $sdc_file $build_dir/5_3_power.spef $report_dir/5_3_power.txt $setup_margin $hold_margin $signal_layers
}

# FILL
# Every row is filled around the taps.
filler_placement $fill_cells
global_connect
check_placement

# FINAL
flow_write_final $build_dir/6_final
flow_check_design
flow_report final $report_dir/6_final.txt
flow_report_clocks $report_dir/6_final
