# SPARE REACH TRIALS
# A trial puts a free gate of a group in series with the data pin of a
# register at a chosen distance from the group's centre.

# Free spares used in turn, with the input that takes the signal. The other
# input of AND2 and OR2 stays on the group's tie.
set reach_spare_kinds {{BUFx2 A} {AND2x2 A} {OR2x2 A}}

# Model of the specification: a loaded gate and the wire out and back.
set reach_gate_ps 25.0
set reach_wire_ps_per_um 3.13
set reach_control_limit_ps 5.0
set reach_control_distance 10.0

proc reach_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Centre of each group: the mean of its cell centres, ties included.
proc reach_group_centres {prefix} {
    set members [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^(${prefix}\\d+_)" [$inst getName] -> stem]} { dict lappend members $stem $inst }
    }
    set centres [dict create]
    foreach stem [lsort [dict keys $members]] {
        dict set centres $stem [spare_centroid [dict get $members $stem]]
    }
    return $centres
}

# The single standard-cell driver of a net, or NULL for a port, a block or
# several drivers.
proc reach_net_driver {net} {
    if {[llength [$net getBTerms]]} { return NULL }
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $drivers] != 1} { return NULL }
    set inst [[lindex $drivers 0] getInst]
    if {![string match CORE* [[$inst getMaster] getType]]} { return NULL }
    return $inst
}

# Registers whose data pin a trial may cut: flops of the level outside the
# spare groups whose data net has one standard-cell driver.
proc reach_registers {prefix} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [string match $prefix* [$inst getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set driver [reach_net_driver [$data getNet]]
        if {$driver eq "NULL"} continue
        lassign [spare_center $inst] x y
        lassign [spare_center $driver] dx dy
        lappend registers [list $inst $x $y [expr {hypot($dx - $x, $dy - $y)}]]
    }
    return $registers
}

# Worst setup path into a pin at SS: start point, start and end clocks,
# arrival and slack, or an empty list where the pin is not timed.
proc reach_path {pin_name {from {}}} {
    set options [list -to [sta::find_pin $pin_name] -path_delay max -group_path_count 1 -scenes slow]
    if {$from ne ""} { lappend options -from [sta::find_pin $from] }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq ""} { return {} }
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock eq "" || $end_clock eq ""} { return {} }
    list [get_full_name [get_property $path startpoint]] [get_name $start_clock] [get_name $end_clock] \
        [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]
}

# A path from a register of the clock to a register of the clock.
proc reach_register_path {pin_name clock} {
    set path [reach_path $pin_name]
    if {![llength $path]} { return {} }
    lassign $path start start_clock end_clock
    if {$start_clock ne $clock || $end_clock ne $clock} { return {} }
    set start_pin [sta::find_pin $start]
    if {$start_pin eq "NULL" || $start_pin eq ""} { return {} }
    set start_iterm [sta::sta_to_db_pin $start_pin]
    if {$start_iterm eq "NULL"} { return {} }
    if {![regexp {^(SDFH|DFFH)} [[[$start_iterm getInst] getMaster] getName]]} { return {} }
    return $path
}

proc reach_wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    reach_um [$wire getLength]
}

# Extracts with the kit's rules and reads the result into both scenes.
proc reach_read_parasitics {spef} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
}

# Cell centres for the coverage shares: the level's standard cells, the
# group centres and the spare flops with the gating of their leaves.
proc reach_write_points {prefix build_dir} {
    set out [open $build_dir/reach_cells.csv w]
    puts $out "cell,x_um,y_um"
    foreach inst [spare_level_cells $prefix] {
        lassign [spare_center $inst] x y
        puts $out "[$inst getName],[format %.3f [reach_um $x]],[format %.3f [reach_um $y]]"
    }
    close $out

    set out [open $build_dir/reach_groups.csv w]
    puts $out "group,x_um,y_um"
    dict for {stem centre} [reach_group_centres $prefix] {
        lassign $centre x y
        puts $out "[string trimright $stem _],[format %.3f [reach_um $x]],[format %.3f [reach_um $y]]"
    }
    close $out

    set out [open $build_dir/reach_spare_flops.csv w]
    puts $out "flop,x_um,y_um,leaf,port,gated"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        lassign [spare_clock_root $leaf] port gated
        lassign [spare_center $inst] x y
        puts $out "[$inst getName],[format %.3f [reach_um $x]],[format %.3f [reach_um $y]],[$leaf getName],$port,$gated"
    }
    close $out
}

# TRIAL CHOICE
# Trial k asks for fractions k of the reach from the next group that has a
# register there, and takes the spare kinds in turn. Among the registers
# within the tolerance of that distance the one whose driver stands nearest
# is taken, since a fix then runs out to the spare and back, the case that
# the model bounds.
proc reach_choose {prefix registers reach fractions clock} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set centres [reach_group_centres $prefix]
    set free [dict keys $centres]
    set used_insts [dict create]
    set used_nets [dict create]
    set trials {}
    set index 0
    foreach fraction $fractions {
        set distance [expr {$fraction * $reach}]
        set tolerance [expr {max(0.5, 0.05 * $distance)}]
        lassign [lindex $::reach_spare_kinds [expr {$index % [llength $::reach_spare_kinds]}]] kind input
        set chosen {}
        foreach stem $free {
            lassign [dict get $centres $stem] cx cy
            set candidates {}
            foreach register $registers {
                lassign $register inst x y driver_distance
                set offset [expr {hypot($x - $cx, $y - $cy) / $dbu}]
                if {abs($offset - $distance) > $tolerance || [dict exists $used_insts $inst]} continue
                if {[dict exists $used_nets [[$inst findITerm D] getNet]]} continue
                lappend candidates [list $inst $offset [expr {$driver_distance / $dbu}]]
            }
            foreach candidate [lsort -real -index 2 $candidates] {
                lassign $candidate inst offset driver_um
                set path [reach_register_path [$inst getName]/D $clock]
                if {![llength $path]} continue
                set chosen [list $stem $kind $input $inst $offset $driver_um $path]
                break
            }
            if {[llength $chosen]} break
        }
        if {![llength $chosen]} { error "reach: no register of $clock at [format %.1f $distance] um from a free group" }
        set stem [lindex $chosen 0]
        set free [lsearch -all -inline -not -exact $free $stem]
        dict set used_insts [lindex $chosen 3] 1
        dict set used_nets [[[lindex $chosen 3] findITerm D] getNet] 1
        lappend trials $chosen
        incr index
    }
    return $trials
}

# TRIALS
# Chooses and times the trials, puts them in, routes the nets they touched
# as the spare stages do, extracts, and times each endpoint again.
proc reach_trials {level prefix reach fractions clock signal_layers spare_layers build_dir report_dir} {
    set block [ord::get_db_block]
    reach_write_points $prefix $build_dir

    # BEFORE
    reach_read_parasitics $build_dir/reach_start.spef
    set worst_before [worst_slack -max]
    set registers [reach_registers $prefix]
    set trials [reach_choose $prefix $registers $reach $fractions $clock]

    # Untouched endpoints keep their arrival but for coupling to the new
    # wires. A change above the limit means that the second extraction was
    # not read in full. They stand at least reach_control_distance from every
    # trial's register and group, out of reach of the new wires' coupling.
    set near [expr {$::reach_control_distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set trial_points {}
    foreach trial $trials {
        lassign $trial stem kind - inst
        lappend trial_points [spare_center $inst]
        set spare [[ord::get_db_block] findInst ${stem}${kind}_0]
        if {$spare ne "NULL"} { lappend trial_points [spare_center $spare] }
    }
    set controls {}
    foreach register $registers {
        if {[llength $controls] >= 10} break
        lassign $register inst x y
        if {[lsearch -exact -index 3 $trials $inst] >= 0} continue
        set close 0
        foreach point $trial_points {
            lassign $point px py
            if {hypot($px - $x, $py - $y) < $near} { set close 1 }
        }
        if {$close} continue
        set path [reach_register_path [$inst getName]/D $clock]
        if {[llength $path]} { lappend controls [list [$inst getName]/D {*}$path] }
    }

    # EDITS
    global_route -start_incremental
    set touched {}
    set ties {}
    set wires_before {}
    foreach trial $trials {
        lassign $trial stem kind input inst
        set spare [$block findInst ${stem}${kind}_0]
        if {$spare eq "NULL"} { error "reach: no spare $kind in group $stem" }
        # A metal change clears the stage's dont_touch mark on the spares it uses.
        $spare setDoNotTouch 0
        set spare_input [$spare findITerm $input]
        set tie [$spare_input getNet]
        set data [$inst findITerm D]
        set net [$data getNet]
        lappend wires_before [reach_wire_um $net]
        $spare_input disconnect
        $data disconnect
        $spare_input connect $net
        set cut [odb::dbNet_create $block ${stem}reach]
        [$spare findITerm Y] connect $cut
        $data connect $cut
        lappend touched $tie $net $cut
        lappend ties [$tie getName]
    }

    # ROUTING
    layout_keep_net_layers $ties $spare_layers
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    flow_detailed_route $report_dir/reach_route_drc.rpt $signal_layers 2
    flow_check_antennas $report_dir/reach_route_antenna.rpt detailed

    # AFTER
    flow_write_final $build_dir/reach_final
    set worst_after [worst_slack -max]

    set drift 0.0
    set drift_pin ""
    foreach control $controls {
        lassign $control pin start - - arrival
        set change [expr {abs([lindex [reach_path $pin $start] 3] - $arrival)}]
        if {$change >= $drift} {
            set drift $change
            set drift_pin $pin
        }
    }
    puts "reach: largest arrival change at [llength $controls] untouched endpoints [format %.2f $drift] ps ($drift_pin)"
    if {$drift > $::reach_control_limit_ps} { error "reach: untouched endpoint $drift_pin moved by [format %.1f $drift] ps" }

    set out [open $build_dir/reach_trials.csv w]
    puts $out "level,group,spare,endpoint,d_um,model_ps,measured_ps,slack_before_ps,slack_after_ps,start_point,driver_um,wire_added_um"
    foreach trial $trials wire_before $wires_before {
        lassign $trial stem kind input inst offset driver_um path
        lassign $path start - - arrival slack
        set pin [$inst getName]/D
        set after [reach_path $pin $start]
        if {![llength $after]} { error "reach: $pin is no longer timed from $start" }
        lassign $after - - - arrival_after slack_after
        set cut [$block findNet ${stem}reach]
        set spare_input [[$block findInst ${stem}${kind}_0] findITerm $input]
        set wire_after [expr {[reach_wire_um $cut] + [reach_wire_um [$spare_input getNet]]}]
        set model [expr {$::reach_gate_ps + $::reach_wire_ps_per_um * $offset}]
        puts $out [join [list $level [string trimright $stem _] $kind [string map {\\ {}} $pin] \
            [format %.2f $offset] [format %.1f $model] [format %.1f [expr {$arrival_after - $arrival}]] \
            [format %.1f $slack] [format %.1f $slack_after] [string map {\\ {}} $start] \
            [format %.2f $driver_um] [format %.1f [expr {$wire_after - $wire_before}]]] ,]
    }
    close $out
    puts "reach: [llength $trials] trials, worst setup slack [format %.1f $worst_before] ps before and [format %.1f $worst_after] ps after"
}
