# CLOCK DOMAINS

# The placed instances of the registers that a clock reaches, whose masters
# match the pattern.
proc flow_clock_registers {clock {pattern *}} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# BUFFER TREES

# Walks a net down through buffers and returns the buffer count, the number
# of buffer levels and the count of the pins at its leaves.
proc flow_buffer_tree {net} {
    set buffers 0
    set levels 0
    set leaves 0
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[flow_is_buffer $inst]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr leaves
                }
            }
        }
        if {[llength $next]} { incr levels }
        set level $next
    }
    list $buffers $levels $leaves
}

# Buffers go by the kit's cell names.
proc flow_is_buffer {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}

# MACRO CLOCK PINS

# Takes the named pins of the instances of the masters off their nets and
# returns them as {iterm net} pairs, to be joined to a tree later.
proc flow_detach_pins {masters pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend detached [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    return $detached
}

# Gives each detached pin a buffer of its own beside the driver of the
# nearest leaf of the tree under its old net, of the same master unless one
# is named, and fed from the same net. The pin is then clocked with the
# leaf's registers, and their leaf keeps its load. A leaf is a net that
# reaches register clock pins. Returns the new buffers.
proc flow_attach_beside_leaves {detached {master ""}} {
    set block [ord::get_db_block]
    set buffers {}
    foreach pair $detached {
        lassign $pair iterm root
        lassign [$iterm getAvgXY] - pin_x pin_y
        set best ""
        set best_distance 0
        set level [list $root]
        while {[llength $level]} {
            set next {}
            foreach net $level {
                set leaf 0
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[flow_is_buffer $inst]} {
                        lappend next [[$inst findITerm Y] getNet]
                    } elseif {![[$inst getMaster] isBlock]} {
                        set leaf 1
                    }
                }
                if {!$leaf || $net eq $root} continue
                lassign [[[$net getFirstOutput] getInst] getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            set level $next
        }
        if {$best eq ""} { error "no leaf of the tree under [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

        set driver [[$best getFirstOutput] getInst]
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        if {$master eq ""} { set master_of_buffer [$driver getMaster] } else { set master_of_buffer [[ord::get_db] findMaster $master] }
        set buffer [odb::dbInst_create $block $master_of_buffer ${name}_buffer]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lappend buffers $buffer
    }
    return $buffers
}

# CLOCK ARRIVALS

# The early and late arrival of the rising clock edge at a pin in a scene.
proc flow_clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $pin in $scene"
    }
    list $early $late
}

# FENCES

# Takes out of every fence the cells whose names do not match the pattern.
# Buffers that placement and repair put on a fenced net join its group, and
# legalizing would pull them back from loads outside. Returns their count.
proc flow_unfence_others {pattern} {
    set count 0
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {[string match $pattern [$inst getName]]} continue
            $group removeInst $inst
            incr count
        }
    }
    return $count
}

# CHECKS

# The checks of flow_check_design, where the named input ports may be left
# unread: the timer counts an input without loads as an unconstrained
# endpoint.
proc flow_check_top_design {unread} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set findings {}
    set heading ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![string match { *} $line]} {
            set heading $line
        } elseif {[string trim $line] ni $unread || ![string match {*unconstrained endpoints*} $heading]} {
            lappend findings "$heading [string trim $line]"
        }
    }
    if {[llength $findings]} {
        puts [join $findings \n]
        error "the timing setup is not clean, see above"
    }
    flow_check_supplies
}

# Appends the clock arrival at each tile's pin to a report, and for each
# neighbour pair the difference that the partial-sum hop between them sees,
# in the slow and the fast scene.
proc flow_report_tile_clocks {file} {
    set out [open $file a]
    foreach scene {slow fast} {
        set middles {}
        for {set k 0} {$k < 8} {incr k} {
            lassign [flow_clock_arrival u_tile$k/clk clk $scene] early late
            lappend middles [expr {($early + $late) / 2}]
            puts $out "$scene u_tile$k/clk early $early late $late"
        }
        for {set k 0} {$k < 7} {incr k} {
            set skew [expr {[lindex $middles [expr {$k + 1}]] - [lindex $middles $k]}]
            puts $out "$scene hop u_tile$k to u_tile[expr {$k + 1}] [format %.1f $skew]"
        }
    }
    close $out
}
