# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the macro's supply pins, on which the NPU grid lands. M7
# runs over the whole die and crosses the tiles' M6 supply pins. M7 and M8
# have twice the density of M9, because an input-row bank draws its 4 mW on
# 8 by 34 um, and with M7 at 10.8 um and M8 at 21.6 um its static drop came
# to 1.8%, over the specification's 1.5% for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The core's M5 and M6 straps would run on between the tiles' own M6 pins
# to the next M7 strap, and their vias there would crowd the tiles' grid.
# Blockages over the tiles on both layers keep them out while the grid is
# built, and are taken away after it.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells dwc_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
set tech [[ord::get_db] getTech]
set tile_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dwc_tile"} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend tile_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# SRAMS
# Their supply pins are M4 rows across the whole macro, which M5 straps
# cross at twice the core density.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
foreach keepout $tile_keepouts {
    odb::dbObstruction_destroy $keepout
}
check_power_grid -net VDD
check_power_grid -net VSS
