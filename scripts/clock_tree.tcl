source [file dirname [info script]]/sta_kit.tcl

set corner [require_env CHECK_CORNER]
set design [require_env CHECK_DESIGN]
set netlist [require_env CHECK_NETLIST]
set spef [require_env CHECK_SPEF]
set sdc [require_env CHECK_SDC]
set side [require_env CHECK_ARRIVAL]
require_files $netlist $spef $sdc
if {$side ni {early late}} {
    puts "FAIL CHECK_ARRIVAL is $side, not early or late"
    exit 1
}

# DESIGN
# The top is read flat, with the tile's netlist and SPEF for each instance,
# so that its sinks include the tiles' registers.
set tiles [read_flat_design $corner $design $netlist $spef $sdc]

# The bounds are on the tree itself, so the 5% OCV derates of the timing
# checks are taken off. SS is read late and FF early.
unset_timing_derate
set property [dict get {early arrival_min_rise late arrival_max_rise} $side]

proc arrival {pin} {
    set value [get_property $pin $::property]
    if {![string is double -strict $value]} {
        puts "FAIL no $::side arrival of clk at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# SINKS OF clk
# Register and macro clock pins on clk, which leaves out the pclk domain.
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    puts "FAIL no clock clk in $sdc"
    exit 1
}
set srams {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
set groups [dict create]
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
    set value [arrival $pin]
    set name [get_full_name $pin]
    if {[regexp {^u_tile[0-7]/} $name]} {
        set group tile_registers
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $srams} {
        set group srams
    } else {
        set group registers
    }
    dict lappend groups $group $value
    lappend arrivals [list $value $name]
}
if {![llength $arrivals]} {
    puts "FAIL no register clock pins on clk"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach pair $arrivals {
    set total [expr {$total + [lindex $pair 0]}]
}
set mean [expr {$total / [llength $arrivals]}]

puts "figure sinks [llength $arrivals]"
puts [format "figure skew %.1f earliest %s %.1f latest %s %.1f" [expr {$latest - $earliest}] \
    $earliest_pin $earliest $latest_pin $latest]
dict for {group values} $groups {
    set values [lsort -real $values]
    puts [format "group %s %d %.1f %.1f" $group [llength $values] [lindex $values 0] [lindex $values end]]
}

# CLOCK PINS
# The arrival at a clock pin is taken at the one cell inside that it drives,
# since a flat netlist has no timing point on a tile's pin, as in the flat
# timing check. At the tile's own pin this leaves out its driving cell.
proc entry {net} {
    set leaves {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend leaves $pin }
    }
    if {[llength $leaves] != 1} {
        puts "FAIL $net drives [llength $leaves] cells, expected one"
        exit 1
    }
    return [lindex $leaves 0]
}

# INSERTION DELAY
# From the tile's clock pin to the mean of its sinks.
if {$design eq "dwc_tile"} {
    set pin [entry clk]
    set start [arrival $pin]
    puts [format "figure insertion %.1f from %.1f at %s" [expr {$mean - $start}] $start [get_full_name $pin]]
}

# TILE CLOCK PINS
foreach tile $tiles {
    set pin [entry $tile/clk]
    puts [format "tile %s %.1f at %s" $tile [arrival $pin] [get_full_name $pin]]
}
puts "clock_tree $design $corner done"
