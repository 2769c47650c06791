# PLATFORM

# Reads the kit's LEF and the Liberty files of one corner (SS, TT or FF), or
# of several, each then under its timing corner (slow, typical or fast).
proc flow_read_platform {corners} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set names [dict create SS slow TT typical FF fast]
    if {[llength $corners] > 1} {
        define_corners {*}[lmap corner $corners {dict get $names $corner}]
    }
    # The kit ships two versions of some libraries: the first is taken, as in synthesis.
    foreach corner $corners {
        set options {}
        if {[llength $corners] > 1} { set options [list -corner [dict get $names $corner]] }
        foreach vt {RVT LVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                read_liberty {*}$options [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            }
        }
    }
}

proc flow_set_rc {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# CHECKS

# Reads constraints and fails on any warning of the timer, such as a name
# that matches nothing. STA-1122 is left out, since it only tells of arcs of
# the kit's FF Liberty that its SS Liberty lacks, the first time a session
# with both corners is timed.
proc flow_read_sdc {file} {
    with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] && ![string match {*STA-1122*} $line]} {
            error "the constraints of $file warn, see above"
        }
    }
}

# Fails on an unconstrained endpoint, an unclocked register or a loop, and
# on the supply faults below.
proc flow_check_design {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    if {[string trim $text] ne ""} {
        puts $text
        error "the timing setup is not clean, see above"
    }
    flow_check_supplies
}

# Fails on a supply pin on no net or a supply net whose shapes are not all
# joined.
proc flow_check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are on no net, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# AREA

# Cell area without fill and decap cells (LEF class CORE SPACER).
proc flow_cell_area {{pattern *}} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / double([$block getDbUnitsPerMicron]) ** 2}
}

proc flow_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]
    expr {100.0 * [flow_cell_area] / $core_area}
}

# PINS

# Places each port of the list on an edge of the die, on the layer given, at
# the matching coordinate along that edge (microns).
proc flow_place_edge_pins {edge layer ports positions} {
    set die [ord::get_die_area]
    lassign $die lx ly ux uy
    foreach port $ports position $positions {
        switch $edge {
            east  { set location [list $ux $position] }
            west  { set location [list $lx $position] }
            south { set location [list $position $ly] }
            north { set location [list $position $uy] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# Positions for count pins spread evenly over the stretch from low to high.
proc flow_spread {low high count} {
    set step [expr {($high - $low) / double($count)}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$low + ($i + 0.5) * $step}]
    }
    return $positions
}

# The y coordinate of the placed pin of a port.
proc flow_pin_y {port} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}
}

# FENCES

# Keeps the instances whose names match the pattern inside a box (microns).
proc flow_fence {name box pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    return $count
}

# SCAN

# Replaces each DFFHQN flop by the SDFH flop of the same size and threshold,
# with SE on the net given and SI on another. The flops named by the skip
# patterns stay plain.
proc flow_scan_swap {enable_net input_net {skip {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set plain 0
        foreach pattern $skip {
            if {[string match $pattern $name]} { set plain 1 }
        }
        if {$plain} continue
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        [$scan findITerm SI] connect $input_net
        incr count
    }
    return $count
}

# Stitches the flops into one chain for each pair of ports, by location.
# The flops are cut into bands of equal count from south to north, one for
# each chain. A chain whose ports stand on opposite edges crosses its band
# from the input edge to the output edge. Where both ports stand on one edge,
# the chain runs out through the southern half of its band and back through
# the northern half. Each flop's SI takes the QN of the one before, so the
# chains invert. The tie cells left without loads are removed, and each
# output keeps the buffer that drove it. Returns the length of each chain.
proc flow_scan_stitch {flops inputs outputs input_edge output_edge {empty_stripes skip}} {
    if {$input_edge ni {east west} || $output_edge ni {east west}} {
        error "scan ports on the $input_edge and $output_edge edges, only east and west are handled"
    }
    set block [ord::get_db_block]
    set located {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set located [lsort -integer -index 2 $located]
    set chains [llength $inputs]
    set total [llength $located]
    set old_nets {}
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $located [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        if {$input_edge ne $output_edge} {
            set walk [flow_stripe_walk $band $output_edge $empty_stripes]
        } else {
            set half [expr {[llength $band] / 2}]
            set away [dict get {west east east west} $output_edge]
            set walk [concat [flow_stripe_walk [lrange $band 0 [expr {$half - 1}]] $away $empty_stripes] \
                             [flow_stripe_walk [lrange $band $half end] $output_edge $empty_stripes]]
        }

        # WIRING
        set input [$block findBTerm [lindex $inputs $chain]]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$input getName]]
            $input connect $previous
        }
        foreach flop $walk {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            set old [$scan_input getNet]
            if {$old ne "NULL"} { dict set old_nets [$old getName] $old }
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $previous
            }
        }
        set port_net [[$block findBTerm [lindex $outputs $chain]] getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "[lindex $outputs $chain] is not driven by a buffer"
        }
        set buffer_input [$driver findITerm A]
        set old [$buffer_input getNet]
        if {$old ne "NULL"} { dict set old_nets [$old getName] $old }
        $buffer_input disconnect
        $buffer_input connect $previous
        lappend lengths [llength $walk]
    }

    # TIES
    dict for {name net} $old_nets {
        set ties [lmap iterm [$net getITerms] {
            if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} continue
            $iterm getInst
        }]
        if {[llength $ties] == [llength [$net getITerms]]} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $net
        }
    }
    return $lengths
}

# Orders {instance x y} entries in upright stripes, about as wide as the
# step between flops along a stripe, taken towards the east or the west,
# up one stripe and down the next. An empty stripe is skipped, or with
# empty_stripes set to turn, it still turns the walk.
proc flow_stripe_walk {flops direction {empty_stripes skip}} {
    if {![llength $flops]} { return {} }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripes [expr {max(1, round(sqrt([llength $flops] * double($width) / $height)))}]
    set order [lrepeat $stripes {}]
    foreach flop $flops {
        set stripe [expr {min($stripes - 1, int(([lindex $flop 1] - $west) * $stripes / double($width)))}]
        lset order $stripe [linsert [lindex $order $stripe] end $flop]
    }
    if {$direction eq "west"} { set order [lreverse $order] }
    set walk {}
    set upward 1
    foreach stripe $order {
        if {![llength $stripe] && $empty_stripes eq "skip"} continue
        set sorted [lsort -integer -index 2 $stripe]
        if {!$upward} { set sorted [lreverse $sorted] }
        set upward [expr {!$upward}]
        lappend walk {*}$sorted
    }
    return $walk
}

# ROUTING

# ASAP7 has no antenna rules, so the check passes on any route. It stays in
# so that a kit with rules stops here.
proc flow_check_antennas {report routes} {
    set antennas [check_antennas -report_file $report]
    if {$antennas > 0} {
        error "$antennas antenna violations on the $routes routes"
    }
}

# Routes in detail on the signal layers (such as M2-M6) and fails on any
# violation left. With rounds above zero, every net with wire within a micron
# of a marker is first taken up and routed again, up to that many times.
proc flow_detailed_route {drc_report layers rounds} {
    lassign [split $layers -] bottom top
    set options [list -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1]
    detailed_route {*}$options

    set stem [file rootname $drc_report]
    file delete {*}[glob -nocomplain ${stem}_*.rpt]
    for {set round 1} {$round <= $rounds && [file size $drc_report] > 0} {incr round} {
        file copy -force $drc_report ${stem}_$round.rpt
        set nets [flow_nets_near_markers $drc_report 1.0]
        puts "routing [llength $nets] nets again: [join [lrange [lmap net $nets {$net getName}] 0 19] { }]"
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route {*}$options
    }
    if {[file size $drc_report] > 0} {
        error "detailed routing left violations, see $drc_report"
    }
}

# The signal nets whose wiring extends to within reach (microns) of the
# markers that a report of the detailed router lists.
proc flow_nets_near_markers {report reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
                expr {round($value * $dbu)}
            }]
        }
    }
    close $in
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set extent [$wire getBBox]
        if {$extent eq "NULL" || ![llength $extent]} continue
        lassign [list [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]] lx ly ux uy
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$ux >= $bx0 && $lx <= $bx1 && $uy >= $by0 && $ly <= $by1} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Writes the final database, DEF and netlist, then extracts the parasitics
# and reads them into both scenes. The layout is written first because
# extraction drops the router's patches.
proc flow_write_final {stem} {
    write_db $stem.odb
    write_def $stem.def
    write_verilog $stem.v
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $stem.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $stem.spef
    }
}

# REPORTS

# Area and utilization, and with timed set the setup slack and worst paths.
proc flow_report {stage file {timed 1}} {
    set out [open $file w]
    puts $out "stage $stage"
    puts $out "cell_area_um2 [format %.1f [flow_cell_area]]"
    puts $out "utilization_pct [format %.2f [flow_utilization]]"
    set instances [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set inst
    }]
    set slvt [llength [lsearch -all [lmap inst $instances {[$inst getMaster] getName}] *_SL]]
    puts $out "instances [llength $instances]"
    puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / [llength $instances]}]]"
    if {$timed} {
        puts $out "setup_wns_ps [format %.1f [worst_slack -max]]"
        puts $out "setup_tns_ps [format %.1f [total_negative_slack -max]]"
        puts $out "hold_wns_ps [format %.1f [worst_slack -min]]"
        puts $out "hold_tns_ps [format %.1f [total_negative_slack -min]]"
        puts $out "slew_violations [sta::max_slew_violation_count]"
        puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
        puts $out "fanout_violations [sta::max_fanout_violation_count]"
        report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > [file rootname $file].paths
    }
    close $out
}

# Clock latency and skew in both scenes into one file, and the worst hold
# paths of each scene.
proc flow_report_clocks {stem} {
    file delete $stem.clock
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 1 >> $stem.clock
        report_clock_skew -scenes $scene -digits 1 >> $stem.clock
        report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > ${stem}_hold_$scene.paths
    }
}
