source [file dirname [info script]]/sta_kit.tcl

set corner [require_env CHECK_CORNER]
set top_netlist [require_env CHECK_TOP_NETLIST]
set top_spef [require_env CHECK_TOP_SPEF]
set tile_netlist [require_env CHECK_TILE_NETLIST]
set tile_spef [require_env CHECK_TILE_SPEF]
set sdc [require_env CHECK_SDC]
require_files $top_netlist $top_spef $tile_netlist $tile_spef $sdc

# DESIGN
read_kit_liberty $corner
read_sram_liberty
read_verilog $tile_netlist
read_verilog $top_netlist
link_design varna_dwc

set tiles {}
for {set index 0} {$index < 8} {incr index} {
    if {![llength [get_cells -quiet u_tile$index]]} {
        puts "FAIL no instance u_tile$index in $top_netlist"
        exit 1
    }
    lappend tiles u_tile$index
}

# PARASITICS
# The tile's SPEF is read once for each instance. The top's is read again
# after the constraints, whose set_load would otherwise be timed without it.
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
require_annotation
set ::clock_tree_built 1
read_sdc $sdc
read_spef $top_spef

# A slack is judged where it is printed. A missing path fails too.
set passed 0
set failed 0
proc judge {item slack from to} {
    if {$slack eq "none" || $slack < 0} {
        incr ::failed
        set verdict FAIL
    } else {
        incr ::passed
        set verdict PASS
    }
    puts "$verdict $::corner $item slack $slack ps, $from -> $to"
}

# WHOLE DESIGN
foreach {check delay} {setup max hold min} {
    judge "worst $check" {*}[worst_path $delay]
}

# PARTIAL-SUM HOP
# From the row-3 flops of one tile through the first-row adders of the
# next one, west of it. Only the east neighbour drives psum_in_data, so the
# paths through its pins are the hop, which the start point confirms.
for {set index 0} {$index < 7} {incr index} {
    set east [lindex $tiles $index]
    set west [lindex $tiles [expr {$index + 1}]]
    foreach {check delay} {setup max hold min} {
        lassign [worst_path $delay -through [get_pins $west/psum_in_data*]] slack from to
        if {$slack ne "none" && ![string match $east/* $from]} {
            puts "FAIL the worst $check path into $west/psum_in_data starts at $from"
            exit 1
        }
        judge "hop $east -> $west $check" $slack $from $to
    }
}

# TILE CLOCK PINS
# The arrival at a tile's clock pin is that at the first cell inside it,
# early and late, for a rising edge. The skew between neighbours is shown
# and not judged, since the hop's hold slack above already holds it.
set arrivals {}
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
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list $early $late]
    puts [format "clock %s %s early %.1f late %.1f ps" $tile [get_full_name $pin] $early $late]
}
for {set index 0} {$index < 7} {incr index} {
    lassign [lindex $arrivals $index] east_early east_late
    lassign [lindex $arrivals [expr {$index + 1}]] west_early west_late
    puts [format "skew %s -> %s early %+.1f late %+.1f ps" [lindex $tiles $index] [lindex $tiles [expr {$index + 1}]] \
        [expr {$west_early - $east_early}] [expr {$west_late - $east_late}]]
}

puts "flat_timing $corner: $passed passed, $failed failed"
if {$failed} { exit 1 }
