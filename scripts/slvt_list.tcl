source scripts/sta_kit.tcl

set level [require_env SLVT_LEVEL]
set table [require_env SLVT_TABLE]
set corners {SS FF}
source flow/$level/setup.tcl
source flow/lib/power_recovery.tcl
require_files $build_dir/6_final.odb $build_dir/6_final.spef $sdc_file

# DESIGN
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
flow_set_rc
power_timing_scenes $sdc_file $build_dir/6_final.spef 0
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
    foreach delay {max min} {
        set slack [worst_slack -$delay -scene $scene]
        if {$slack eq "" || abs($slack) > 1e20} {
            puts "FAIL scene $scene has no $delay timing"
            exit 1
        }
    }
}
unset_dont_use $sized_from_cts
set slacks [power_scene_slacks]
set floors [power_floors $slacks 0.0 0.0 0.0]
set margin_floors [power_floors $slacks $setup_margin $hold_margin]
set ::power_limits [power_limit_violations]

# CELLS
# Every SLVT cell is swapped to LVT, timed and swapped back. A cell that
# recovery may not change is listed with the class that keeps it.
set candidates [dict create]
foreach inst [power_candidates] {
    dict set candidates [get_full_name $inst] 1
}
set rows {}
set count 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[[[sta::sta_to_db_inst $inst] getMaster] getType] ne "CORE"} continue
    incr count
    set name [get_full_name $inst]
    set slower [power_slower_master $master]
    set pins [power_watched_pins $inst]
    set before [power_pin_slacks $pins]
    set now [power_cell_slack $inst]
    replace_cell $inst $slower
    set after [power_pin_slacks $pins]
    set later [power_cell_slack $inst]
    set met [power_change_holds $before $after 0.0 0.0]
    set whole [power_floors_hold $floors]
    set within [power_floors_hold $margin_floors]
    replace_cell $inst $master
    if {!$met || !$whole} continue

    if {[string match spare_* $name]} {
        set reason "spare cell"
    } elseif {![dict exists $candidates $name]} {
        set reason "clock tree, clock gate, tie or kept cell"
    } elseif {$later < $setup_margin} {
        set reason "within the setup margin of $setup_margin ps"
    } elseif {![power_change_holds $before $after $setup_margin $hold_margin]} {
        set reason "within the hold margin of $hold_margin ps"
    } elseif {!$within} {
        set reason "moves a worst path of the level under its margin"
    } else {
        set reason "not taken by recovery"
    }
    lappend rows [list $name $master [format %.1f $now] [format %.1f $later] $reason]
}

# TABLE
set out [open $table w]
puts $out [join {cell master slack_ps slack_at_lvt_ps reason} \t]
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "slvt cells $count, of which [llength $rows] would meet timing at LVT, see $table"
