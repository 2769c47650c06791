# The low-power build starts from the grade's settings.
source flow/varna_dwc/grade_1200.tcl
