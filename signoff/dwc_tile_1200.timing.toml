[[mode]]
name = "func"
sdc = ["constraints/dwc_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwc_tile_1200.shift.sdc"]

# The chain hop at 833 ps: 270 ps in, 200 ps from the mean clock arrival out.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.27]
output_ns = [0.0, 0.633]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
