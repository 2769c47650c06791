# SPARE GROUPS
# Each group holds the cells of group.csv. It stands in sites that fill and
# decap cells give up, its inputs are on its own tie cells and its outputs
# stay open. The spare flops of a group take a clock leaf of their domain
# near the group that no other group's flops have taken, behind the same
# clock gate as its registers, if any.

set spare_group_file [file join [file dirname [file normalize [info script]]] group.csv]

# A spare flop's branch of its leaf net stays within this many microns, which
# keeps the leaf's slew in bounds.
set spare_clock_reach 28

proc spare_read_group {} {
    set in [open $::spare_group_file]
    gets $in header
    if {$header ne "master,count,inputs"} { error "spares: unexpected header '$header' in $::spare_group_file" }
    set group {}
    while {[gets $in line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign [split $line ,] master count inputs
        if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spares: no master $master" }
        if {$inputs ni {low high tie}} { error "spares: unknown input rule '$inputs' for $master" }
        lappend group [list $master $count $inputs]
    }
    close $in
    return $group
}

proc spare_short_name {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [spare_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Standard cells that a group must reach: no fill, decap, tap, block or spare.
proc spare_level_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
        if {[string match $prefix* [$inst getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# The clock port at the root of a clock net, and whether a clock gate stands
# between them.
proc spare_clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $gated] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            return {}
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return {} }
    }
    return {}
}

# Every register on a clock leaf: instance, centre, leaf net, clock port and
# gating.
proc spare_leaf_registers {prefix} {
    set registers {}
    set roots [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match $prefix* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $roots $name]} { dict set roots $name [spare_clock_root $net] }
        set root [dict get $roots $name]
        if {![llength $root]} continue
        lassign [spare_center $inst] x y
        lappend registers [list $inst $x $y $net {*}$root]
    }
    return $registers
}

# Among the leaves with a register within 10 um of the nearest one, the
# leaf with the fewest sinks, which has the most slew in hand.
proc spare_nearest_leaf {registers clock x y taken} {
    set reach [dict create]
    foreach register $registers {
        lassign $register inst rx ry net root gated
        if {$root ne $clock || [dict exists $taken [$net getName]]} continue
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {![dict exists $reach $net] || $distance < [dict get $reach $net]} { dict set reach $net $distance }
    }
    if {![dict size $reach]} { error "spares: no leaf of $clock near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um" }
    set window [expr {[tcl::mathfunc::min {*}[dict values $reach]] + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best NULL
    set best_sinks 0
    dict for {net distance} $reach {
        if {$distance > $window} continue
        set sinks [llength [$net getITerms]]
        if {$best eq "NULL" || $sinks < $best_sinks} {
            set best $net
            set best_sinks $sinks
        }
    }
    return $best
}

proc spare_region_group {x y} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return NULL
}

# TARGETS
# A group goes to the centroid of each unit's cells, then where it reaches
# the most cells left until none is within 2 um of the reach, and then
# to the cell farthest from every group until the groups hold the share
# asked for. Distances are straight lines between centres. A caller whose
# cells are not yet legalized may give their expected centres as points.
proc spare_targets {units cells sites registers reach minimum default_clock per_group {points {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set targets {}
    foreach unit $units {
        lassign $unit name clock insts
        if {![llength $insts]} { error "spares: unit $name has no cells" }
        lappend targets [list $name $clock {*}[spare_centroid $insts]]
    }

    if {![llength $points]} { set points [lmap inst $cells { spare_center $inst }] }
    set nearest [lmap point $points { expr {1e12} }]
    set update {{nearest points target} {
        lassign $target - - tx ty
        set index 0
        foreach point $points {
            lassign $point x y
            set distance [expr {hypot($x - $tx, $y - $ty)}]
            if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
            incr index
        }
        return $nearest
    }}
    foreach target $targets {
        set nearest [apply $update $nearest $points $target]
    }

    # The cells left are counted in bins of a tenth of the reach. The bin
    # whose centre reaches the most of them takes the next group, which
    # stays among the cells. A bin counts only where all of it lies in reach.
    set limit [expr {($reach - 2.0) * $dbu}]
    set bin [expr {0.1 * $reach * $dbu}]
    set inner [expr {$limit - $bin / sqrt(2.0)}]

    # A group's spare flops take a leaf of its clock, so a group stands only
    # where a register of that clock lies within the clock reach.
    set clock_limit [expr {$::spare_clock_reach * $dbu}]
    set register_bins [dict create]
    foreach register $registers {
        lassign $register - x y - root
        if {$root eq $default_clock} { dict set register_bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] 1 }
    }
    set clocked [dict create]
    set clocked_test {{register_bins bin clock_limit candidate} {
        lassign $candidate cx cy
        foreach other [dict keys $register_bins] {
            lassign $other rx ry
            if {$bin * hypot($rx - $cx, $ry - $cy) <= $clock_limit} { return 1 }
        }
        return 0
    }}

    # Candidates are the bins that hold cells of the level or free sites,
    # and have a register in clock reach.
    set candidates {}
    foreach point [concat $points $sites] {
        lassign $point x y
        set candidate [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
        if {[dict exists $clocked $candidate]} continue
        dict set clocked $candidate [apply $clocked_test $register_bins $bin $clock_limit $candidate]
        if {[dict get $clocked $candidate]} { lappend candidates $candidate }
    }

    set count 0
    while {[tcl::mathfunc::max {*}$nearest] > $limit} {
        set bins [dict create]
        foreach point $points distance $nearest {
            if {$distance <= $limit} continue
            lassign $point x y
            dict incr bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
        }
        set best {}
        set best_count 0
        foreach candidate $candidates {
            lassign $candidate cx cy
            set covered 0
            dict for {other number} $bins {
                lassign $other ox oy
                if {$bin * hypot($ox - $cx, $oy - $cy) <= $inner} { incr covered $number }
            }
            if {$covered > $best_count} {
                set best $candidate
                set best_count $covered
            }
        }
        if {![llength $best]} {
            set far [lindex [lsort -real -decreasing -indices $nearest] 0]
            error "spares: no group with a register in clock reach can reach the cell at [lmap value [lindex $points $far] { expr {$value / $dbu} }] um"
        }
        lassign $best cx cy
        set tx [expr {int(($cx + 0.5) * $bin)}]
        set ty [expr {int(($cy + 0.5) * $bin)}]
        set target [list cover[incr count] $default_clock $tx $ty]
        set nearest [apply $update $nearest $points $target]
        lappend targets $target
    }

    set count 0
    while {[llength $targets] * $per_group < $minimum} {
        set far {}
        foreach index [lsort -real -decreasing -indices $nearest] {
            lassign [lindex $points $index] x y
            set candidate [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
            if {![dict exists $clocked $candidate]} {
                dict set clocked $candidate [apply $clocked_test $register_bins $bin $clock_limit $candidate]
            }
            if {[dict get $clocked $candidate]} {
                set far $index
                break
            }
        }
        set target [list share[incr count] $default_clock {*}[lindex $points $far]]
        lappend targets $target
        set nearest [apply $update $nearest $points $target]
    }
    return $targets
}

# Adds the groups and returns the new instances and the nets that must be
# routed: each group's tie nets and every clock leaf that gained a sink.
# Units are {name clock instances} triples, reach is in microns and minimum
# is the least number of spare cells, ties left out.
proc flow_add_spares {units reach minimum default_clock prefix report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set group [spare_read_group]
    set per_group 0
    set group_area 0
    foreach row $group {
        lassign $row master count inputs
        set cell [$db findMaster $master]
        set group_area [expr {$group_area + $count * double([$cell getWidth]) * [$cell getHeight]}]
        if {$inputs ne "tie"} { incr per_group $count }
    }

    set spacers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} continue
        lappend spacers [list $inst {*}[spare_center $inst] [expr {double([$master getWidth]) * [$master getHeight]}]]
    }
    set cells [spare_level_cells $prefix]
    set registers [spare_leaf_registers $prefix]
    set sites [lmap spacer $spacers { lrange $spacer 1 2 }]
    set targets [spare_targets $units $cells $sites $registers $reach $minimum $default_clock $per_group]
    puts "spares: [llength $targets] groups of $per_group cells for [llength $cells] standard cells"

    # SITES
    # Fill and decap cells nearest to each target give up six times the
    # group's area.
    set freed 0
    foreach target $targets {
        lassign $target name clock tx ty
        set ranked {}
        foreach spacer $spacers {
            lassign $spacer inst x y area
            lappend ranked [list $inst [expr {max(abs($x - $tx), abs($y - $ty))}] $area]
        }
        set total 0
        set taken {}
        foreach entry [lsort -integer -index 1 $ranked] {
            if {$total >= 6 * $group_area} break
            set total [expr {$total + [lindex $entry 2]}]
            dict set taken [lindex $entry 0] 1
        }
        set spacers [lmap spacer $spacers { if {[dict exists $taken [lindex $spacer 0]]} continue; set spacer }]
        foreach inst [dict keys $taken] {
            odb::dbInst_destroy $inst
            incr freed
        }
    }
    puts "spares: $freed fill and decap cells removed"

    # CELLS AND TIES
    set new_cells {}
    set nets {}
    set leaves [dict create]
    set taken_leaves [dict create]
    set index 0
    set out [open $report w]
    puts $out "group unit clock target_x_um target_y_um"
    foreach target $targets {
        lassign $target name clock tx ty
        set stem $prefix[format %02d [incr index]]_
        puts $out "$stem $name $clock [format %.3f [expr {double($tx) / $dbu}]] [format %.3f [expr {double($ty) / $dbu}]]"
        set ties [dict create low [odb::dbNet_create $block ${stem}tie_low] high [odb::dbNet_create $block ${stem}tie_high]]
        dict for {- net} $ties { lappend nets $net }
        set region_group [spare_region_group $tx $ty]
        foreach row $group {
            lassign $row master count inputs
            for {set copy 0} {$copy < $count} {incr copy} {
                set cell [odb::dbInst_create $block [$db findMaster $master] $stem[spare_short_name $master]_$copy]
                lappend new_cells $cell
                if {$region_group ne "NULL"} { $region_group addInst $cell }
                foreach iterm [$cell getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    if {$inputs eq "tie"} {
                        $iterm connect [dict get $ties [expr {[string match TIEHI* $master] ? "high" : "low"}]]
                    } elseif {[$mterm getIoType] ne "INPUT"} {
                        continue
                    } elseif {$pin eq "CLK"} {
                        if {![dict exists $leaves $stem]} {
                            set leaf [spare_nearest_leaf $registers $clock $tx $ty $taken_leaves]
                            dict set leaves $stem $leaf
                            dict set taken_leaves [$leaf getName] 1
                        }
                        set leaf [dict get $leaves $stem]
                        $iterm connect $leaf
                        lappend nets $leaf
                    } else {
                        $iterm connect [dict get $ties $inputs]
                    }
                }
                $cell setLocation [expr {$tx - [[$cell getMaster] getWidth] / 2}] $ty
                $cell setPlacementStatus PLACED
            }
        }
    }
    close $out

    # PLACEMENT
    # Only the new cells are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # A group must stay together, since its reach is measured from its centre.
    set members [dict create]
    foreach cell $new_cells {
        regexp "^(${prefix}\\d+)_" [$cell getName] -> stem
        dict lappend members $stem $cell
    }
    dict for {stem cells} $members {
        lassign [spare_centroid $cells] cx cy
        foreach cell $cells {
            lassign [spare_center $cell] x y
            set spread [expr {hypot($x - $cx, $y - $cy) / $dbu}]
            if {$spread > 5.0} { error "spares: [$cell getName] lies [format %.1f $spread] um from its group's centre" }
        }
    }

    foreach cell $new_cells {
        if {![string match SDFH* [[$cell getMaster] getName]]} { set_dont_touch [$cell getName] }
    }
    return [list $new_cells [lsort -unique $nets]]
}

# Routes the nets given again, fills the rows and writes the final database.
# Spares load only clock leaves, so a negative slack stops the stage instead
# of a repair.
proc flow_finish_spares {nets build_dir report_dir signal_layers fill_cells} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    flow_detailed_route $report_dir/eco_route_drc.rpt $signal_layers 2
    flow_check_antennas $report_dir/eco_route_antenna.rpt detailed
    write_db $build_dir/eco_route.odb

    filler_placement $fill_cells
    global_connect
    check_placement

    flow_write_final $build_dir/6_final
    foreach kind {max min} {
        if {[worst_slack -$kind] < 0} { error "spares: negative $kind slack, [worst_slack -$kind] ps" }
    }
}

# Reads a routed top from its DEF under the tile views that setup.tcl has
# read. The first timing of the top warns of the tile model's grouped and tied
# pins, which would fail the constraint check, so the constraints are read and
# timed once with ideal clocks and then read again with the clocks propagated.
proc flow_read_routed_top {def sdc} {
    read_def $def
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    flow_read_sdc $sdc
    flow_set_rc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    report_worst_slack -max
    set ::clock_tree_built 1
    flow_read_sdc $sdc
}

