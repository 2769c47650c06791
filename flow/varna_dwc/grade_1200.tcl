# CONSTRAINTS
set sdc_file constraints/varna_dwc_1200.func.sdc

