source [file dirname [info script]]/sta_kit.tcl

set design [require_env POWER_DESIGN]
set netlist [require_env POWER_NETLIST]
set spef [require_env POWER_SPEF]
set sdc [require_env POWER_SDC]
set out [require_env POWER_OUT]
set windows [require_env POWER_WINDOWS]
set unannotated_limit [require_env POWER_UNANNOTATED_PERCENT]
require_files $netlist $spef $sdc
foreach window $windows {
    require_files $out/$window.activity
}

set tiles [read_flat_design TT $design $netlist $spef $sdc]
set scene [sta::cmd_scene]

# NETS BY NAME
# The dump names a net as the netlist does, without escapes, and a tile's
# nets after its instance name and a slash.
set nets [dict create]
foreach scope [list {} {*}$tiles] {
    set pattern [expr {$scope eq "" ? "*" : "$scope/*"}]
    foreach net [get_nets -quiet $pattern] {
        dict set nets [string map {\\ {}} [get_full_name $net]] $net
    }
}
puts "nets [dict size $nets]"

# LEAF INSTANCES
set leaves {}
foreach scope [list {} {*}$tiles] {
    set pattern [expr {$scope eq "" ? "*" : "$scope/*"}]
    foreach cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_hierarchical]} {
            lappend leaves $cell
        }
    }
}
puts "leaf instances [llength $leaves]"

# Density is given in transitions a second, and the command takes them per
# time unit of the libraries.
set time_unit [sta::time_ui_sta 1.0]

foreach window $windows {
    # ACTIVITY
    set file [open $out/$window.activity]
    set missing {}
    set count 0
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            puts "FAIL $window.activity line not understood: $line"
            exit 1
        }
        lassign $fields name density duty
        if {![dict exists $nets $name]} {
            lappend missing $name
            continue
        }
        set net [dict get $nets $name]
        set pins {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical]} {
                lappend pins $pin
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            lappend pins [sta::get_port_pin $port]
        }
        if {[llength $pins]} {
            set_power_activity -pins $pins -density [expr {$density * $time_unit}] -duty $duty
        }
        incr count
    }
    close $file
    if {[llength $missing]} {
        puts "FAIL $window: [llength $missing] nets of the dump are not in the netlist, such as [lrange $missing 0 4]"
        exit 1
    }

    # ANNOTATION
    with_output_to_variable text { report_activity_annotation }
    set counts [dict create]
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin pins]} {
            puts "FAIL $window: activity annotation line not understood: $line"
            exit 1
        }
        dict set counts $origin $pins
    }
    set total 0
    dict for {origin pins} $counts {
        incr total $pins
    }
    set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
    if {$total <= 0 || $unannotated < 0} {
        puts "FAIL $window: activity annotation report not understood: [string trim $text]"
        exit 1
    }
    set share [expr {100.0 * $unannotated / $total}]
    puts [format "annotation %s: %d nets, %d of %d pins unannotated (%.2f%%)" $window $count $unannotated $total $share]
    if {$share > $unannotated_limit} {
        puts [format "FAIL %s: %.2f%% of pins have no activity, above %s%%" $window $share $unannotated_limit]
        exit 1
    }
    report_activity_annotation -report_unannotated > $out/$window.unannotated.txt

    # POWER
    report_power -digits 6 > $out/$window.design.txt
    set file [open $out/$window.instances.tsv w]
    foreach cell $leaves {
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        puts $file [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] \
            $internal $switching $leakage] \t]
    }
    close $file
    puts "power $window written"
}
puts "POWER DONE"
