# LEAKAGE

# Leakage of each cell of the kit at one corner (SS, TT or FF), in pW, from
# the leakage group of its Liberty cell that has no condition, which the kit
# gives as the mean over the input states.
proc power_leakage_table {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set table [dict create]
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            if {[file extension $file] eq ".gz"} {
                set in [open "|gzip -dc $file"]
            } else {
                set in [open $file]
            }
            set cell ""
            set inside 0
            while {[gets $in line] >= 0} {
                if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
                if {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
                    set inside 1
                    set value ""
                    set conditional 0
                    set supply VDD
                    continue
                }
                if {!$inside} continue
                regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value
                if {[regexp {^\s*when\s*:} $line]} { set conditional 1 }
                regexp {^\s*related_pg_pin\s*:\s*(\w+)} $line -> supply
                if {[regexp {^\s*\}} $line]} {
                    set inside 0
                    if {!$conditional && $supply eq "VDD" && $value ne "" && $cell ne ""} {
                        dict set table $cell $value
                    }
                }
            }
            close $in
        }
    }
    if {[dict size $table] == 0} {
        error "no leakage read from the $corner Liberty files"
    }
    return $table
}

# Leakage of the placed standard cells in uW, with the count of cells of
# each threshold. A cell that the table lacks is an error.
proc power_leakage_sum {table} {
    set total 0.0
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        if {![dict exists $table $name]} {
            if {[string match TAPCELL* $name]} continue
            error "no leakage for $name in the Liberty files"
        }
        set total [expr {$total + [dict get $table $name]}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts $vt }
    }
    list [expr {$total * 1e-6}] $counts
}

# SCENES

# Times the design in both modes at both corners on the parasitics of its
# routed wires: the functional constraints become mode func, whose scenes
# keep their names (slow and fast), and the shift constraints of the same
# level add mode shift with scenes shift_slow and shift_fast. The wires are
# extracted into the SPEF file, or with extract at 0 read from it.
# The kit's libraries of a corner, and at the top the SRAMs' and the tile's
# views, which the level's setup read for each corner.
proc power_scene_libraries {corner} {
    set libraries [lmap library [get_libs *_${corner}_*] {get_name $library}]
    if {[info exists ::srams]} {
        foreach sram $::srams {
            lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
        }
        lappend libraries $::tile_views/dwc_tile_[string tolower $corner].lib
    }
    return $libraries
}

proc power_timing_scenes {func_sdc spef {extract 1}} {
    set shift_sdc [string map {.func.sdc .shift.sdc} $func_sdc]
    if {$shift_sdc eq $func_sdc || ![file exists $shift_sdc]} {
        error "no shift constraints beside $func_sdc"
    }
    set_mode func
    flow_read_sdc $func_sdc
    layout_aim_signoff

    # Each scene of the new mode warns that the functional mode has several
    # scenes, which is expected here. At the top, the shift mode's constants
    # on the tiles' scan and tie pins also warn that a timing model cannot see
    # pins switch together (STA-3792, STA-3793), which only concerns the
    # models' inner paths.
    with_output_to_variable text { read_sdc -mode shift $shift_sdc }
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] && ![regexp {STA-(1122|1556|3373|3792|3793)} $line]} {
            error "the constraints of $shift_sdc warn, see above"
        }
    }
    define_scene shift_slow -mode shift -liberty [power_scene_libraries SS]
    define_scene shift_fast -mode shift -liberty [power_scene_libraries FF]
    set_mode func

    if {$extract} {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $spef
    }
    foreach scene {slow fast shift_slow shift_fast} {
        read_spef -corner $scene $spef
    }
}

# Worst setup and hold slack and total negative slack of each scene, as a
# dict keyed by scene.
proc power_scene_slacks {} {
    set result [dict create]
    foreach scene {slow fast shift_slow shift_fast} {
        dict set result $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    return $result
}

# CANDIDATES

# Cells that recovery may change: standard cells with timing, but for
# clock-tree cells (any output in a clock network), clock gates, tie cells,
# spare cells and cells kept from change.
proc power_candidates {} {
    set candidates {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        if {[string match spare_* $name]} continue
        set master [get_property $inst ref_name]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} continue
        if {[string match TIE* $master] || [string match ICG* $master] || [get_property $inst is_clock_gate]} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] getType] ne "CORE"} continue
        set tree 0
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set tree 1 }
        }
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {[get_property $pin is_clock] || [llength [get_property $pin clocks]]} { set tree 1 }
        }
        if {$tree} continue
        lappend candidates $inst
    }
    return $candidates
}

# The pins whose slack judges a change of the cell: its own data pins and
# the outputs that drive its inputs, whose load changes with it.
proc power_watched_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} continue
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend pins $driver
        }
    }
    return $pins
}

proc power_pin_slacks {pins} {
    lmap pin $pins {list [get_property $pin slack_max] [get_property $pin slack_min]}
}

# Worst setup slack through the cell.
proc power_cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# A change is kept where every watched pin keeps the setup and hold margins,
# or, where it was already under a margin, gets no worse there.
proc power_change_holds {before after setup_margin hold_margin} {
    foreach old $before new $after {
        lassign $old setup_old hold_old
        lassign $new setup_new hold_new
        if {$setup_new ne "" && $setup_new < min($setup_margin, $setup_old)} { return 0 }
        if {$hold_new ne "" && $hold_new < min($hold_margin, $hold_old)} { return 0 }
    }
    return 1
}

# The floors that no scene may fall below: the margins, or the slack that
# the scene had at the start where that was less. Incremental timing with
# coupling differs from a full update by up to about half a picosecond, so
# the margins are raised by a guard. A change that is taken back can leave
# the slack a few hundredths of a picosecond off, which a floor at the start
# value would count against every later change, so such a floor lies 0.05 ps
# under it.
proc power_floors {slacks setup_margin hold_margin {guard 1.0}} {
    set floors [dict create]
    dict for {scene values} $slacks {
        lassign $values setup setup_tns hold
        dict set floors $scene [list [expr {min($setup_margin + $guard, $setup - 0.05)}] [expr {min($hold_margin + $guard, $hold - 0.05)}]]
    }
    return $floors
}

# Slew and capacitance violations, which no change may add to.
proc power_limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc power_floors_hold {floors} {
    foreach count [power_limit_violations] most $::power_limits {
        if {$count > $most} { return 0 }
    }
    dict for {scene floor} $floors {
        lassign $floor setup hold
        if {[worst_slack -max -scene $scene] < $setup || [worst_slack -min -scene $scene] < $hold} { return 0 }
    }
    return 1
}

# Takes back the changes on the worst path of each scene that is under its
# floor, until none is or a path under its floor holds no change. Returns
# the changes that stay.
proc power_take_back {changed floors} {
    set by_name [dict create]
    foreach entry $changed {
        dict set by_name [get_full_name [lindex $entry 0]] $entry
    }
    set taken 0
    for {set round 0} {$round < 500} {incr round} {
        set path ""
        dict for {scene floor} $floors {
            lassign $floor setup hold
            if {[worst_slack -max -scene $scene] < $setup} {
                set path [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] 0]
            } elseif {[worst_slack -min -scene $scene] < $hold} {
                set path [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] 0]
            }
            if {$path ne ""} break
        }
        if {$path eq ""} break
        set count $taken
        foreach pin [[$path path] pins] {
            set name [file dirname [get_full_name $pin]]
            if {![dict exists $by_name $name]} continue
            lassign [dict get $by_name $name] inst old
            replace_cell $inst $old
            dict unset by_name $name
            incr taken
        }
        if {$taken == $count} break
    }
    puts "took back $taken changes on paths under their floors"
    dict values $by_name
}

# SWAPS

# The next slower threshold of a master, or "" for RVT.
proc power_slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} { return "" }
    return $stem[dict get {SL L L R} $vt]
}

# The next smaller size of the same function and threshold that repair may
# use, or "".
proc power_smaller_master {master sizes} {
    if {![regexp {^(.*?)x(\d+p?\d*f?)(_ASAP7_75t_\w+)$} $master -> function size suffix]} { return "" }
    set key $function$suffix
    if {![dict exists $sizes $key]} { return "" }
    set area [dict get $sizes $key $master]
    set best ""
    dict for {other other_area} [dict get $sizes $key] {
        if {$other_area < $area && ($best eq "" || $other_area > [dict get $sizes $key $best])} {
            set best $other
        }
    }
    return $best
}

# Areas of the usable masters, grouped by function and threshold.
proc power_size_table {} {
    set sizes [dict create]
    foreach cell [get_lib_cells *] {
        if {[get_property $cell dont_use]} continue
        set name [get_name $cell]
        if {![regexp {^(.*?)x(\d+p?\d*f?)(_ASAP7_75t_\w+)$} $name -> function size suffix]} continue
        dict set sizes $function$suffix $name [get_property $cell area]
    }
    return $sizes
}

# Tries the change chosen by the command (power_slower_master or a size
# step) on each cell of the list, in batches, and keeps what holds the
# margins. A batch is changed at once and timed once. Where a cell of it
# breaks a margin at its own pins, that cell goes back and the rest is timed
# again. Timing aimed at sign-off counts the coupling between neighbouring
# wires, so a change also moves paths that do not pass the cell. Where a
# batch then breaks a floor of the whole design, it goes back and its cells
# is tried again in halves. After patience batches in a row that change
# nothing, the rest of the list is left as it is. Returns the changed cells as {instance old new}
# entries.
proc power_try_changes {cells choose setup_margin hold_margin floors batch {patience 8}} {
    set changed {}
    set fruitless 0
    for {set first 0} {$first < [llength $cells] && $fruitless < $patience} {incr first $batch} {
        set count [llength $changed]
        set trial {}
        foreach inst [lrange $cells $first [expr {$first + $batch - 1}]] {
            set old [get_property $inst ref_name]
            set new [{*}$choose $old]
            if {$new eq ""} continue
            set pins [power_watched_pins $inst]
            lappend trial [list $inst $old $new $pins [power_pin_slacks $pins]]
        }
        foreach entry $trial {
            lassign $entry inst old new
            replace_cell $inst $new
        }
        while {[llength $trial]} {
            set failed {}
            set passed {}
            foreach entry $trial {
                lassign $entry inst old new pins before
                if {[power_change_holds $before [power_pin_slacks $pins] $setup_margin $hold_margin]} {
                    lappend passed $entry
                } else {
                    lappend failed $entry
                }
            }
            if {![llength $failed]} break
            # Only the worst cell of a failed batch goes back at first, since
            # the others may fail only through it.
            set worst [lindex [lsort -real -index 1 [lmap entry $failed {list $entry [power_cell_slack [lindex $entry 0]]}]] 0 0]
            lassign $worst inst old
            replace_cell $inst $old
            set index [lsearch -exact $trial $worst]
            set trial [lreplace $trial $index $index]
        }
        if {[llength $trial] && ![power_floors_hold $floors]} {
            foreach entry $trial {
                lassign $entry inst old
                replace_cell $inst $old
            }
            if {[llength $trial] > 1} {
                set half [expr {([llength $trial] + 1) / 2}]
                set part [power_try_changes [lmap entry $trial {lindex $entry 0}] $choose \
                    $setup_margin $hold_margin $floors $half 2]
                lappend changed {*}$part
            }
        } else {
            foreach entry $trial {
                lappend changed [lrange $entry 0 2]
            }
        }
        if {[llength $changed] > $count} { set fruitless 0 } else { incr fruitless }
    }
    return $changed
}

# Cells in descending order of their worst setup slack, those under the
# setup margin left out.
proc power_order_by_slack {cells setup_margin} {
    set ranked {}
    foreach inst $cells {
        set slack [power_cell_slack $inst]
        if {$slack < $setup_margin} continue
        lappend ranked [list $inst $slack]
    }
    lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}
}

# RECOVERY

# Swaps cells to slower thresholds and smaller sizes by slack on the routed
# database, reroutes the nets of the resized cells and writes a report. Setup
# is judged at SS and hold at FF, in both modes, with margins as the repairs.
proc power_recover {func_sdc spef report setup_margin hold_margin signal_layers {size_guard 5} {batch 40} {patience 8}} {
    set start [clock seconds]
    set leakage [power_leakage_table TT]
    lassign [power_leakage_sum $leakage] leakage_before counts_before
    power_timing_scenes $func_sdc $spef
    set slacks_before [power_scene_slacks]
    set ::power_limits [power_limit_violations]
    set limits_before $::power_limits
    set floors [power_floors $slacks_before $setup_margin $hold_margin]
    set candidates [power_candidates]

    # THRESHOLDS
    # Two passes, so that a cell can go from SLVT to RVT.
    set swaps [dict create]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set cells [lmap inst $candidates {
            if {[power_slower_master [get_property $inst ref_name]] eq ""} continue
            set inst
        }]
        set changed [power_try_changes [power_order_by_slack $cells $setup_margin] power_slower_master \
            $setup_margin $hold_margin $floors $batch $patience]
        set changed [power_take_back $changed $floors]
        puts "threshold pass $pass: [llength $changed] of [llength $cells] cells swapped"
        foreach entry $changed {
            lassign $entry inst old new
            set name [get_full_name $inst]
            if {[dict exists $swaps $name]} { set old [lindex [dict get $swaps $name] 1] }
            dict set swaps $name [list $inst $old $new]
        }
    }

    # SIZES
    # A smaller cell keeps its origin, so the placement stays legal. Only its
    # pins move, and the nets on them are routed again.
    set sizes [power_size_table]
    set cells [lmap inst $candidates {
        if {[power_smaller_master [get_property $inst ref_name] $sizes] eq ""} continue
        set inst
    }]
    global_route -start_incremental
    set resized [power_try_changes [power_order_by_slack $cells [expr {$setup_margin + $size_guard}]] \
        [list power_smaller_master_of $sizes] [expr {$setup_margin + $size_guard}] [expr {$hold_margin + $size_guard}] \
        [power_floors [power_scene_slacks] [expr {$setup_margin + $size_guard}] [expr {$hold_margin + $size_guard}]] \
        $batch $patience]
    set resized [power_take_back $resized [power_floors $slacks_before [expr {$setup_margin + $size_guard}] $hold_margin]]
    set nets [dict create]
    foreach entry $resized {
        foreach pin [get_pins -of_objects [lindex $entry 0]] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [get_property $pin is_clock]} continue
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] in {POWER GROUND}} continue
            dict set nets [$db_net getName] $db_net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "size step: [llength $resized] of [llength $cells] cells resized, [dict size $nets] nets routed again"
    if {[llength $resized]} {
        flow_detailed_route [file rootname $report]_drc.rpt $signal_layers 2
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $spef
        foreach scene {slow fast shift_slow shift_fast} {
            read_spef -corner $scene $spef
        }
    }

    # CHECK AND REPORT
    # New wires move the slack a little, which threshold swaps, taken back
    # without routing, make up for.
    set swaps [power_take_back [dict values $swaps] [power_floors $slacks_before $setup_margin $hold_margin 0.0]]
    set swapped [dict create SL 0 L 0]
    foreach entry $swaps {
        lassign $entry inst old new
        regexp {_(SL|L)$} $old -> vt
        dict incr swapped $vt
        if {$vt eq "SL" && [string match *_R $new]} { dict incr swapped L }
    }
    set slacks_after [power_scene_slacks]
    lassign [power_leakage_sum $leakage] leakage_after counts_after
    set out [open $report w]
    puts $out "threshold_swaps_slvt_to_lvt [dict get $swapped SL]"
    puts $out "threshold_swaps_lvt_to_rvt [dict get $swapped L]"
    puts $out "cells_downsized [llength $resized]"
    puts $out "nets_routed_again [dict size $nets]"
    foreach vt {SL L R} {
        puts $out "cells_[dict get {SL slvt L lvt R rvt} $vt] [dict get $counts_before $vt] [dict get $counts_after $vt]"
    }
    puts $out "leakage_tt_uw [format %.3f $leakage_before] [format %.3f $leakage_after]"
    set failures {}
    foreach scene {slow fast shift_slow shift_fast} {
        lassign [dict get $slacks_before $scene] setup_before setup_tns_before hold_before hold_tns_before
        lassign [dict get $slacks_after $scene] setup setup_tns hold hold_tns
        puts $out [format "scene %s setup_wns_ps %.1f %.1f setup_tns_ps %.1f %.1f hold_wns_ps %.1f %.1f hold_tns_ps %.1f %.1f" \
            $scene $setup_before $setup $setup_tns_before $setup_tns $hold_before $hold $hold_tns_before $hold_tns]
        if {$setup < min($setup_margin, $setup_before) - 0.05} { lappend failures "$scene setup [format %.1f $setup]" }
        if {$hold < min($hold_margin, $hold_before) - 0.05} { lappend failures "$scene hold [format %.1f $hold]" }
    }
    set limits_after [power_limit_violations]
    puts $out "slew_violations [lindex $limits_before 0] [lindex $limits_after 0]"
    puts $out "capacitance_violations [lindex $limits_before 1] [lindex $limits_after 1]"
    foreach count $limits_after most $limits_before kind {slew capacitance} {
        if {$count > $most} { lappend failures "$count $kind violations" }
    }
    puts $out "seconds [expr {[clock seconds] - $start}]"
    foreach entry $resized {
        lassign $entry inst old new
        puts $out "resized [get_full_name $inst] $old $new"
    }
    close $out
    if {[llength $failures]} {
        error "power recovery broke a margin: [join $failures {, }], see $report"
    }
}

proc power_smaller_master_of {sizes master} {
    power_smaller_master $master $sizes
}
