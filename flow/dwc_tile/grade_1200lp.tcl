# The low-power build starts from the grade's settings.
source flow/dwc_tile/grade_1200.tcl
