set corners {SS FF}
source flow/varna_dwc/setup.tcl
source flow/lib/spares/spares.tcl

# One mode a session, both corners with their own parasitics
set mode $::env(TIMING_MODE)
flow_read_routed_top $build_dir/6_final.def constraints/varna_dwc.$mode.sdc
foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/6_final.spef
}

set out [open $report_dir/eco_timing_$mode.txt w]
set failed 0
foreach scene {slow fast} {
    foreach kind {max min} {
        set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0]
        set slack [format %.1f [get_property $path slack]]
        puts $out "$mode $scene [dict get {max setup min hold} $kind] $slack ps [get_full_name [get_property $path endpoint]]"
        if {$slack < 0} { set failed 1 }
    }
}
close $out
puts [exec cat $report_dir/eco_timing_$mode.txt]

# The worst setup and hold paths through the change's own nets, each corner
set eco_pins [get_pins -of_objects [get_nets eco3_*]]
set paths $report_dir/eco_paths_$mode.txt
file delete $paths
foreach scene {slow fast} {
    foreach kind {max min} {
        report_checks -through $eco_pins -path_delay $kind -scenes $scene -digits 1 -fields {capacitance slew} >> $paths
    }
}
if {$failed} { error "ECO: negative slack in mode $mode, see $report_dir/eco_timing_$mode.txt" }
