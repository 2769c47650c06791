# SOUTH EDGE
# The pin table runs from east to west. Lane group g is spread under tile g,
# and the handshakes, clock and reset fill the gap between the west column
# and u_tile7.
set table [open doc/pin_order.csv]
set header [split [string trim [gets $table]] ,]
set port_column [lsearch -exact $header pin]
set group_column [lsearch -exact $header group]
if {$port_column < 0 || $group_column < 0} { error "doc/pin_order.csv lacks the pin or group column: $header" }
set groups {}
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split [string trim $line] ,]
    set port [lindex $fields $port_column]
    set group [lindex $fields $group_column]
    if {![string is digit -strict $group]} { set group west }
    dict lappend groups $group $port
}
close $table

dict for {group ports} $groups {
    if {$group eq "west"} {
        set low [expr {$core_lx + $column_width}]
        set high [lindex [inst_box [dict get $tiles 7]] 0]
    } else {
        lassign [inst_box [dict get $tiles $group]] low - high -
    }
    flow_place_edge_pins south $pin_layer_south $ports [lreverse [flow_spread $low $high [llength $ports]]]
}

# WEST EDGE
# Scan and the interrupt at the north end, beside u_tile7's scan outputs,
# then APB down to the output banks, whose edge carries no pins.
set west {irq scan_en}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend west "scan_out\[$chain\]" "scan_in\[$chain\]"
}
lappend west pready pslverr pclk presetn psel penable pwrite
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend west "prdata\[$bit\]" "pwdata\[$bit\]"
}
for {set bit 11} {$bit >= 0} {incr bit -1} {
    lappend west "paddr\[$bit\]"
}
set low [expr {[lindex [inst_box [dict get $memories u_out_bank0]] 3] + 2 * $macro_halo}]
set high [expr {$core_uy - $macro_halo}]
flow_place_edge_pins west $pin_layer_west $west [lreverse [flow_spread $low $high [llength $west]]]

# Every port has a pin.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
