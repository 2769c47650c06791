source [file join [file dirname [file normalize [info script]]] spares.tcl]

# UNITS
# A unit is {name clock query argument}. The queries are:
#   cells PATTERN       the cells whose names match the pattern
#   neighbours PATTERN  the drivers of the data pins and the first cells
#                       behind the outputs of the registers that match
#   cone {PORTS PATTERN}  the cells that match the pattern in the logic
#                       that the ports reach before a register
proc spare_unit_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc spare_unit_neighbours {pattern} {
    set found [dict create]
    foreach inst [spare_unit_cells $pattern] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { dict set found [$iterm getInst] 1 }
        }
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isOutputSignal] && ![string match SDFH* [[$load getMaster] getName]]} { dict set found $load 1 }
        }
    }
    dict keys $found
}

proc spare_unit_cone {ports pattern} {
    set block [ord::get_db_block]
    set frontier {}
    foreach port [$block getBTerms] {
        if {[string match $ports [$port getName]] && [$port getNet] ne "NULL"} { lappend frontier [$port getNet] }
    }
    set cells {}
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen $inst] || [string match SDFH* [[$inst getMaster] getName]]} continue
                dict set seen $inst 1
                if {[regexp $pattern [$inst getName]]} { lappend cells $inst }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return $cells
}

proc spare_resolve_units {units} {
    set resolved {}
    foreach unit $units {
        lassign $unit name clock query argument
        switch -- $query {
            cells { set insts [spare_unit_cells $argument] }
            neighbours { set insts [spare_unit_neighbours $argument] }
            cone { set insts [spare_unit_cone {*}$argument] }
            default { error "spares: unit $name has an unknown query '$query'" }
        }
        puts "spares: unit $name ($clock): [llength $insts] cells"
        lappend resolved [list $name $clock $insts]
    }
    return $resolved
}

# GROUP LAYOUT
# A group's cells stand in eight neighbouring rows about its target, three
# quarters of each row's stretch filled. At half density, groups in the top's
# channels left routing with a spare 5.6 um from their centre, and packed
# groups took the grade tile past 56% utilization with the repair they drew.
# Where the target lies on a block, or in a fence that the group may not
# join, the group goes to the nearest rows outside.
set spare_group_row_count 8
set spare_group_density 0.75
set spare_tie_weight 10
if {![info exists spare_group_status]} { set spare_group_status PLACED }

proc spare_group_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
    }
    return $rows
}

# Points along the rows, a step apart both ways, where a group may stand
# although no cell of the level is near. The release 1.2 stages take these
# from the fill cells.
proc spare_row_points {rows step} {
    set points {}
    set seen [dict create]
    foreach row $rows {
        lassign $row y lx ux
        set key [list [expr {$y / $step}] $lx]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        for {set x [expr {$lx + $step / 2}]} {$x < $ux} {incr x $step} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Cell centres, where a cell that global placement left off the rows, such
# as a repeater over a block, counts at the nearest point of a row, which is
# about where legalization will take it.
proc spare_expected_centres {cells rows} {
    set by_height [dict create]
    foreach row $rows {
        lassign $row y lx ux
        dict lappend by_height $y [list $lx $ux]
    }
    set height [lindex $rows 0 5]
    set bottom [tcl::mathfunc::min {*}[dict keys $by_height]]
    set points {}
    foreach inst $cells {
        lassign [spare_center $inst] x y
        set row_y [expr {$bottom + $height * (($y - $bottom) / $height)}]
        set on_row 0
        if {[dict exists $by_height $row_y]} {
            foreach range [dict get $by_height $row_y] {
                if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} { set on_row 1 }
            }
        }
        if {$on_row} {
            lappend points [list $x $y]
            continue
        }
        set best {}
        foreach row $rows {
            lassign $row ry lx ux
            set px [expr {max($lx, min($ux, $x))}]
            set py [expr {max($ry, min($ry + $height, $y))}]
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
        }
        lappend points [lrange $best 1 2]
    }
    return $points
}

# Boxes of every fence but the one joined, and of the hard blockages.
proc spare_keepouts {joined} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        if {[$region getName] eq $joined} continue
        foreach box [$region getBoundaries] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# The start of the stretch of a row, span long and clear of the boxes, whose
# middle lies nearest to x, or {} where the row has none.
proc spare_row_fit {row boxes x span} {
    lassign $row y lx ux - - height
    if {$ux - $lx < $span} { return {} }
    set blocked {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y < $by1 && $y + $height > $by0 && $bx1 > $lx && $bx0 < $ux} { lappend blocked [list $bx0 $bx1] }
    }
    set starts [list [expr {$x - $span / 2}]]
    foreach range $blocked {
        lassign $range bx0 bx1
        lappend starts [expr {$bx0 - $span}] $bx1
    }
    set best {}
    foreach start $starts {
        set start [expr {max($lx, min($ux - $span, $start))}]
        set clear 1
        foreach range $blocked {
            if {$start < [lindex $range 1] && $start + $span > [lindex $range 0]} { set clear 0 }
        }
        if {!$clear} continue
        if {![llength $best] || abs($start + $span / 2 - $x) < abs($best + $span / 2 - $x)} { set best $start }
    }
    return $best
}

proc spare_place_group {cells rows tx ty joined} {
    set rows_used $::spare_group_row_count
    set boxes [spare_keepouts $joined]
    set width 0
    set widest 0
    foreach cell $cells {
        set cell_width [[$cell getMaster] getWidth]
        incr width $cell_width
        set widest [expr {max($widest, $cell_width)}]
    }
    set span [expr {int($width / $::spare_group_density / $rows_used) + $widest}]

    # The row and start nearest to the target, then the rows nearest to that
    # one that are clear at the same start.
    set anchor {}
    foreach row $rows {
        set start [spare_row_fit $row $boxes $tx $span]
        if {![llength $start]} continue
        set distance [expr {hypot($start + $span / 2 - $tx, [lindex $row 0] - $ty)}]
        if {![llength $anchor] || $distance < [lindex $anchor 0]} { set anchor [list $distance $start [lindex $row 0]] }
    }
    if {![llength $anchor]} { error "spares: no rows for a group near [expr {$tx / 1000.0}] [expr {$ty / 1000.0}] um" }
    lassign $anchor - x0 y0
    set near {}
    foreach row $rows {
        lassign $row y lx ux - - height
        if {abs($y - $y0) > $rows_used * $height || $x0 < $lx || $x0 + $span > $ux} continue
        if {[spare_row_fit $row $boxes [expr {$x0 + $span / 2}] $span] != $x0} continue
        lappend near [list [expr {abs($y - $y0)}] {*}$row]
    }
    set chosen [lrange [lsort -integer -index 0 $near] 0 [expr {$rows_used - 1}]]

    # Widest cells first, each into the row that holds the least so far.
    set count [llength $chosen]
    set widths [lrepeat $count 0]
    set members [lrepeat $count {}]
    set by_width [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $cells]
    foreach cell $by_width {
        set shortest 0
        for {set index 1} {$index < $count} {incr index} {
            if {[lindex $widths $index] < [lindex $widths $shortest]} { set shortest $index }
        }
        lset widths $shortest [expr {[lindex $widths $shortest] + [[$cell getMaster] getWidth]}]
        lset members $shortest [linsert [lindex $members $shortest] end $cell]
    }
    foreach row $chosen row_width $widths row_cells $members {
        lassign $row - y lx ux orient site
        set gap [expr {max(0, $span - $row_width) / [llength $row_cells]}]
        set x $x0
        foreach cell $row_cells {
            $cell setOrient $orient
            $cell setLocation [expr {$lx + $site * (($x + $gap / 2 - $lx) / $site)}] $y
            $cell setPlacementStatus $::spare_group_status
            incr x [expr {[[$cell getMaster] getWidth] + $gap}]
        }
    }
}

# PLACEMENT OF THE GROUPS
# Called after global placement and scan stitching, so that repair,
# legalization, the tree and routing take the groups in like other cells.
# Units are {name clock query argument} entries, reach is in microns,
# share_pct the least share of the synthesized cells that the groups hold,
# ties left out, and fences the regions that a group may join when its
# target lies in one. A spare flop's clock pin goes on the net of its clock
# port, so that the tree gives it an ungated leaf, and it stays off the scan
# chains, which are stitched already. Returns the new cells.
proc spare_place_groups {units reach share_pct fences prefix synthesized_netlist report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set group [spare_read_group]
    set per_group 0
    foreach row $group {
        lassign $row master count inputs
        if {$inputs ne "tie"} { incr per_group $count }
    }

    set in [open $synthesized_netlist]
    set synthesized [regexp -all -line {^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(} [read $in]]
    close $in
    set minimum [expr {int(ceil($synthesized * $share_pct / 100.0))}]
    puts "spares: at least $minimum spare cells for $synthesized synthesized cells"

    # TARGETS
    # Repair, the tree and routing add cells and move buffers far after this
    # step (77 um for one repeater of the grade top), so the groups cover
    # every point of the rows as well as the cells placed so far.
    set cells [spare_level_cells $prefix]
    set registers [spare_leaf_registers $prefix]
    set rows [spare_group_rows]
    set sites [spare_row_points $rows [expr {int(0.05 * $reach * $dbu)}]]
    set points [concat [spare_expected_centres $cells $rows] $sites]
    set targets [spare_targets [spare_resolve_units $units] $cells $sites $registers $reach $minimum clk $per_group $points]
    puts "spares: [llength $targets] groups of $per_group cells for [llength $cells] standard cells"

    # CELLS AND TIES
    set roots [dict create]
    set new_cells {}
    set index 0
    set out [open $report w]
    puts $out "group unit clock target_x_um target_y_um"
    foreach target $targets {
        lassign $target name clock tx ty
        if {![dict exists $roots $clock]} {
            set port [$block findBTerm $clock]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares: no clock port $clock" }
            dict set roots $clock [$port getNet]
        }
        set stem $prefix[format %02d [incr index]]_
        puts $out "$stem $name $clock [format %.3f [expr {double($tx) / $dbu}]] [format %.3f [expr {double($ty) / $dbu}]]"
        set ties [dict create low [odb::dbNet_create $block ${stem}tie_low] high [odb::dbNet_create $block ${stem}tie_high]]
        # Placement improvement draws the spare flops towards the other sinks
        # of the clock root, up to 12 um from their group in the grade tile.
        # A weight on the tie nets keeps each group together.
        dict for {- net} $ties { $net setWeight $::spare_tie_weight }
        set region_group [spare_region_group $tx $ty]
        if {$region_group ne "NULL" && [$region_group getName] ni $fences} { set region_group NULL }
        set members {}
        foreach row $group {
            lassign $row master count inputs
            for {set copy 0} {$copy < $count} {incr copy} {
                set cell [odb::dbInst_create $block [$db findMaster $master] $stem[spare_short_name $master]_$copy]
                lappend members $cell
                if {$region_group ne "NULL"} { $region_group addInst $cell }
                foreach iterm [$cell getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {$inputs eq "tie"} {
                        $iterm connect [dict get $ties [expr {[string match TIEHI* $master] ? "high" : "low"}]]
                    } elseif {[$mterm getIoType] ne "INPUT"} {
                        continue
                    } elseif {[$mterm getName] eq "CLK"} {
                        $iterm connect [dict get $roots $clock]
                    } else {
                        $iterm connect [dict get $ties $inputs]
                    }
                }
            }
        }
        spare_place_group $members $rows $tx $ty [expr {$region_group eq "NULL" ? "" : [$region_group getName]}]
        lappend new_cells {*}$members
    }
    close $out
    global_connect

    # Repair must not take the unloaded gates away. The flops stay unmarked,
    # since a marked flop stops the clock-tree tools.
    foreach cell $new_cells {
        if {![string match SDFH* [[$cell getMaster] getName]]} { set_dont_touch [$cell getName] }
    }
    puts "spares: [llength $new_cells] cells placed in [llength $targets] groups"
    return $new_cells
}
