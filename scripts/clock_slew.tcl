source [file dirname [info script]]/sta_kit.tcl

set corner [require_env CHECK_CORNER]
set design [require_env CHECK_DESIGN]
set netlist [require_env CHECK_NETLIST]
set spef [require_env CHECK_SPEF]
set sdc [require_env CHECK_SDC]
set limits [require_env CHECK_LIMITS]
require_files $netlist $spef $sdc

# DESIGN
# The top is read flat, with the tile's netlist and its SPEF for each
# instance, so that the trees inside the tiles are measured too.
set tiles [read_flat_design $corner $design $netlist $spef $sdc]

# LIMITS
# CHECK_LIMITS holds clock and limit pairs in ps, one for each clock of the
# mode, as the SDC's set_max_transition -clock_path gives them.
foreach clock [get_clocks *] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
        puts "FAIL the SDC sets no clock-path slew limit for clock $name"
        exit 1
    }
}

# Tightest limit at a pin
proc pin_limit {pin} {
    set limit ""
    foreach clock [get_property $pin clocks] {
        set value [dict get $::limits [get_name $clock]]
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    return $limit
}

set kinds [dict create]
set over 0
set worst_margin ""
set worst_text none
proc measure {kind name slew limit} {
    if {![string is double -strict $slew]} {
        puts "FAIL no slew at $name"
        exit 1
    }
    dict incr ::kinds $kind
    set margin [expr {$limit - $slew}]
    if {$margin < 0} {
        incr ::over
        if {$::over <= 20} { puts [format "over %s %s %.1f limit %g" $kind $name $slew $limit] }
    }
    if {$::worst_margin eq "" || $margin < $::worst_margin} {
        set ::worst_margin $margin
        set ::worst_text [format "%.1f at %s %s (limit %g)" $slew $kind $name $limit]
    }
}

# CLOCK PORTS
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        measure port [get_full_name $source] [get_property $source slew_max] [dict get $limits [get_name $clock]]
    }
}

# TREE PINS
# Every leaf pin that the timer counts as part of a clock network: the
# tree's buffers and inverters, the clock gates, muxes, the register and
# SRAM clock pins.
set srams {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
        if {$master in $srams} {
            set kind sram
        } elseif {[string match ICG* $master]} {
            set kind gate
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set kind buffer
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            set kind register
        } else {
            set kind logic
        }
        measure $kind [get_full_name $pin] [get_property $pin slew_max] [pin_limit $pin]
    }
}

# TILE CLOCK PINS
# A flat netlist has no timing point on a tile's pin, so the slew there is
# that at the one cell inside that the pin drives.
foreach tile $tiles {
    set leaves {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend leaves $pin }
    }
    if {[llength $leaves] != 1} {
        puts "FAIL $tile/clk drives [llength $leaves] cells, expected one"
        exit 1
    }
    set pin [lindex $leaves 0]
    measure tile $tile/clk [get_property $pin slew_max] [pin_limit $pin]
}

# COUNTS
# Each kind that the level must have is found at least once.
set needed {port buffer gate register}
if {$design eq "varna_dwc"} { lappend needed sram tile }
foreach kind $needed {
    if {![dict exists $kinds $kind]} {
        puts "FAIL no clock pin of kind $kind found"
        exit 1
    }
}
set counts [join [lmap {kind count} $kinds {list $kind $count}] ", "]
set pins [tcl::mathop::+ {*}[dict values $kinds]]
puts "result $design $corner pins $pins over $over worst $worst_text kinds $counts"
