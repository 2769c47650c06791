# Aims timing, repair and reports at the slack that sign-off will read,
# crosstalk included, or back at the Liberty tables alone.
proc layout_aim_signoff {} {
    set_signoff_aim
}

proc layout_aim_tables {} {
    set_signoff_aim -off
}

# Options of clock_tree_synthesis that bound the skew of the whole tree and
# set the slew that its leaves aim at on the register clock pins (both in the
# session's time unit).
proc layout_clock_tree_bounds {max_skew max_slew} {
    list -max_skew $max_skew -max_slew $max_slew
}
