# The low-power build starts from the grade's settings.
source flow/varna_dwc/grade_1200.tcl

# POWER RECOVERY
# After detailed routing, cells whose paths keep the margins take a slower
# threshold and a smaller size (the record Release 2.1, section Leakage
# recovery).
set power_recovery 1
