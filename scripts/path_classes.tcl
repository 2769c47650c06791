source [file dirname [info script]]/sta_kit.tcl

set level [require_env CHECK_DESIGN]
set netlist [require_env CHECK_NETLIST]
set spef [require_env CHECK_SPEF]
set sdc [require_env CHECK_SDC]
require_files $netlist $spef $sdc

# DESIGN
# A top reads its tile as the tile's own netlist and parasitics.
read_kit_liberty SS
read_sram_liberty
if {$level eq "varna_dwc"} {
    set tile_netlist [require_env CHECK_TILE_NETLIST]
    set tile_spef [require_env CHECK_TILE_SPEF]
    read_verilog $tile_netlist
}
read_verilog $netlist
link_design $level
read_spef $spef
if {$level eq "varna_dwc"} {
    for {set index 0} {$index < 8} {incr index} {
        read_spef -path u_tile$index $tile_spef
    }
}
require_annotation
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# CLASSES
# The worst setup path of each class of path at SS, in the order of the
# record. A class that matches no path prints none.
set prefix [expr {$level eq "varna_dwc" ? "u_tile*/" : ""}]
set pe "${prefix}g_row*.u_pe."
set classes [list \
    "whole level" {} \
    "partial sum, row to row" [list -from [get_pins -quiet ${pe}psum*/CLK] -to [get_pins -quiet ${pe}psum*/D]] \
    "product" [list -to [get_pins -quiet ${pe}product*/D]] \
    "register file" [list -to [get_pins -quiet ${prefix}u_rf.*/D]] \
    "tile chain outputs" [list -to [get_ports -quiet {psum_out_* wgt_out_* scan_out*}]] \
    "tile chain inputs" [list -from [get_ports -quiet {psum_in_* wgt_in_* scan_in*}]] \
]
if {$level eq "varna_dwc"} {
    lappend classes \
        "data inputs" [list -from [get_ports {act_valid act_data[*] wgt_valid wgt_data[*] res_ready}]] \
        "data outputs" [list -to [get_ports {act_ready wgt_ready res_valid res_data[*] irq}]] \
        "scan ports" [list -through [get_ports {scan_in[*] scan_out[*] scan_en}]] \
        "crossings" [list -from [get_clocks pclk] -to [get_clocks clk]]
}
foreach {name options} $classes {
    lassign [worst_path max {*}$options] slack from to
    puts "class $level \"$name\" $slack ps, $from -> $to"
}
