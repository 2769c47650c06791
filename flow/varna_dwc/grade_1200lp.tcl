# The low-power build starts from the grade's settings. Its spare groups
# stay PLACED, as when its top was routed.
source flow/varna_dwc/grade_1200.tcl
set spare_group_status PLACED

# POWER RECOVERY
# Recovery stays off at the top. Its timing session, which loads the shift
# mode beside the functional one, read the routed top at -145.5 ps of setup
# at SS where the route stage itself read +44.8 ps (build lp-top-recover),
# so its choices would rest on wrong slack.
set power_recovery 0
