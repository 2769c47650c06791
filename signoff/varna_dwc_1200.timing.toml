[[mode]]
name = "func"
sdc = ["constraints/varna_dwc_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/varna_dwc_1200.shift.sdc"]

