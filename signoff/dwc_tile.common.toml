[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# PORT BUDGETS
# The clock comes from the top's tree.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# South-edge inputs come from top flops one hop away.
[[timing.port]]
name = "act_in_*"
input_ns = [0.02, 0.4]

[[timing.port]]
name = "cfg_*"
input_ns = [0.02, 0.4]

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.4]

[[timing.port]]
name = "scan_en"
input_ns = [0.02, 0.4]
