source [file dirname [info script]]/sta_kit.tcl

set corner [require_env CHECK_CORNER]
set design [require_env CHECK_DESIGN]
set netlist [require_env CHECK_NETLIST]
set spef [require_env CHECK_SPEF]
set sdc [require_env CHECK_SDC]
set limit [require_env CHECK_LIMIT]
require_files $netlist $spef $sdc

# DESIGN
# The top is read flat, with the tile's netlist and its SPEF for each
# instance, so that the trees inside the tiles are measured too.
read_kit_liberty $corner
set tiles {}
if {$design eq "varna_dwc"} {
    set tile_netlist [require_env CHECK_TILE_NETLIST]
    set tile_spef [require_env CHECK_TILE_SPEF]
    require_files $tile_netlist $tile_spef
    read_sram_liberty
    read_verilog $tile_netlist
}
read_verilog $netlist
link_design $design
if {$design eq "varna_dwc"} {
    set tiles [get_cells -quiet u_tile*]
    if {[llength $tiles] != 8} {
        puts "FAIL found [llength $tiles] tiles in $netlist"
        exit 1
    }
}
read_spef $spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}
require_annotation
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# CLOCK-TREE PINS
# Every leaf pin that the timer counts as part of a clock network: tree
# buffers, gates, muxes and the register clock pins.
set pins 0
set over 0
set worst 0.0
set worst_pin none
foreach cell [get_cells -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            incr over
            if {$over <= 20} { puts [format "over %s %.1f" [get_full_name $pin] $slew] }
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {!$pins} {
    puts "FAIL no clock-tree pins found"
    exit 1
}
puts [format "result %s %s pins %d over %d worst %.1f at %s" $design $corner $pins $over $worst $worst_pin]
