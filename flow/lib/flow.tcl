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

# Fails on an unconstrained endpoint, an unclocked register, a loop, a
# supply pin on no net or a supply net whose shapes are not all joined.
proc flow_check_design {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    if {[string trim $text] ne ""} {
        puts $text
        error "the timing setup is not clean, see above"
    }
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

# Stitches the scan flops into one chain for each pair of ports, by
# location. The flops are cut into bands of equal count from south to north,
# one for each chain, and each band is walked from east to west in upright
# stripes, up one and down the next. Each flop's SI takes the QN of the one
# before, so the chains invert. The tie cells that held SI and the scan
# outputs are removed, and each output keeps the buffer that drove it.
# Returns the length of each chain.
proc flow_scan_stitch {inputs outputs {pattern SDFH*}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 2 $flops]
    set chains [llength $inputs]
    set total [llength $flops]
    set old_nets {}
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band [lrange $flops $first $last]

        # STRIPES
        # About as wide as the step between flops along a stripe.
        set xs [lmap flop $band {lindex $flop 1}]
        set ys [lmap flop $band {lindex $flop 2}]
        set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set count [llength $band]
        set stripes [expr {max(1, round(sqrt($count * double($width) / $height)))}]
        set east [tcl::mathfunc::max {*}$xs]
        set order {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} { lappend order {} }
        foreach flop $band {
            set stripe [expr {min($stripes - 1, int(($east - [lindex $flop 1]) * $stripes / double($width)))}]
            lset order $stripe [linsert [lindex $order $stripe] end $flop]
        }
        set walk {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set sorted [lsort -integer -index 2 [lindex $order $stripe]]
            if {$stripe % 2} { set sorted [lreverse $sorted] }
            lappend walk {*}$sorted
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
        set loads 0
        set ties {}
        foreach iterm [$net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $net
        }
    }
    return $lengths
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
