[[mode]]
name = "func"
sdc = ["constraints/varna_dwc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/varna_dwc.shift.sdc"]

# The core-clock scan chains with the data ports' budget
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.38]
