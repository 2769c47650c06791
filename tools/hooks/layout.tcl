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
# The tree is built without looking at the data paths (-no_timing). Built
# with them, it skews on purpose and keeps back a reserve for routing that
# exceeds a bound of 25 or 30 ps (CTS-0911), after which -max_skew is no
# longer held: the tile came out at 31.5 ps against 25.
proc layout_clock_tree_bounds {max_skew max_slew} {
    list -max_skew $max_skew -max_slew $max_slew -no_timing
}
