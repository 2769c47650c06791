[[mode]]
name = "func"
sdc = ["constraints/varna_dwc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/varna_dwc.shift.sdc"]

