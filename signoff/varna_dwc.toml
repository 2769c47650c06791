include = "signoff/varna_dwc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/varna_dwc/1_synth.v"
def = "build/varna_dwc/6_final.def"
gds = "build/varna_dwc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/varna_dwc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/varna_dwc.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "dwc_tile"
lef = "build/dwc_tile/views/dwc_tile.lef"
gds = "build/dwc_tile/6_final.gds"
lib = { slow = "build/dwc_tile/views/dwc_tile_ss.lib", typical = "build/dwc_tile/views/dwc_tile_tt.lib", fast = "build/dwc_tile/views/dwc_tile_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
