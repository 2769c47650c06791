# SLACK BUDGET OF A FIX
# The setup slack of the functional endpoints at SS: the data pins of the
# registers, the enables of the clock gates, the data inputs of the blocks and
# the output ports. Scan pins are left out, since no fix passes them, and so
# are the spare flops.

proc spare_endpoint_slacks {prefix} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]]} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(SDFH|DFFH)} $name]} {
            lappend pins [$inst getName]/D
        } elseif {[string match ICG* $name]} {
            lappend pins [$inst getName]/ENA
        } elseif {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {![$iterm isInputSignal] || [$mterm getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} continue
                if {[regexp {^scan_} [$mterm getName]]} continue
                lappend pins [$inst getName]/[$mterm getName]
            }
        }
    }
    set slacks {}
    set untimed 0
    foreach name $pins {
        set slack [get_property [sta::find_pin $name] slack_max]
        if {$slack eq "" || $slack > 1e20} { incr untimed; continue }
        lappend slacks $slack
    }
    foreach port [get_ports -quiet -filter "direction == output"] {
        set slack [get_property $port slack_max]
        if {$slack eq "" || $slack > 1e20} { incr untimed; continue }
        lappend slacks $slack
    }
    list [lsort -real $slacks] $untimed
}

# Percentile by linear interpolation between the closest ranks.
proc spare_percentile {sorted fraction} {
    set position [expr {$fraction * ([llength $sorted] - 1)}]
    set low [expr {int($position)}]
    set high [expr {min($low + 1, [llength $sorted] - 1)}]
    set weight [expr {$position - $low}]
    expr {(1 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}

proc spare_slack_budget {prefix report} {
    lassign [spare_endpoint_slacks $prefix] slacks untimed
    if {![llength $slacks]} { error "budget: no timed endpoint" }
    set out [open $report w]
    puts $out "endpoints [llength $slacks]"
    puts $out "untimed $untimed"
    puts $out "worst_ps [format %.1f [lindex $slacks 0]]"
    foreach percent {5 10 15 20 25 50} {
        puts $out "percentile_${percent}_ps [format %.1f [spare_percentile $slacks [expr {$percent / 100.0}]]]"
    }
    close $out
    puts "budget: [llength $slacks] endpoints, 10th percentile [format %.1f [spare_percentile $slacks 0.1]] ps"
}

# ROUNDS OF TRIALS
# A trial takes a group of its own, so a level with few groups runs the
# trials in rounds, each from the same routed database. Round r of n takes
# one trial a group, at most fifteen, from a tenth to one and a half times
# the reach, shifted by r/n of the step, and takes the spare kinds of
# reach_trial.tcl from the r-th on.
proc spare_reach_round {prefix round rounds} {
    set count [expr {min(15, [dict size [reach_group_centres $prefix]])}]
    set step [expr {1.4 / ($count - 1)}]
    set shift [expr {$step * $round / $rounds}]
    set kinds $::reach_spare_kinds
    set turn [expr {$round % [llength $kinds]}]
    set ::reach_spare_kinds [concat [lrange $kinds $turn end] [lrange $kinds 0 [expr {$turn - 1}]]]
    lmap index [lsearch -all [lrepeat $count x] x] { expr {0.1 + $shift + $step * $index} }
}
