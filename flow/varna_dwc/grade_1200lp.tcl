# The low-power build starts from the grade's settings.
source flow/varna_dwc/grade_1200.tcl

# POWER RECOVERY
# Recovery stays off at the top. Its timing session, which loads the shift
# mode beside the functional one, read the routed top at -145.5 ps of setup
# at SS where the route stage itself read +44.8 ps (build lp-top-recover),
# so its choices would rest on wrong slack.
set power_recovery 0
