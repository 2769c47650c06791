[[mode]]
name = "func"
sdc = ["constraints/varna_dwc_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/varna_dwc_1200.shift.sdc"]

# The core-clock scan chains: the controller's flops beside the pins reach
# scan_in within 200 ps, since tile 0 takes its chains across the die
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.38]
