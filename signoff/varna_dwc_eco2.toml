include = ["signoff/varna_dwc.limits.toml", "signoff/varna_dwc.common.toml", "signoff/varna_dwc.timing.toml"]
design = "eco/varna_dwc_eco1.json"

# The release 1.2 top: spare groups added to the routed release 1.1 top,
# which takes the release 1.2 tile.
[files]
synth = "build/varna_dwc_eco1/1_synth.v"
def = "build/varna_dwc_eco2/6_final.def"
gds = "build/varna_dwc_eco2/6_final.gds"

# The rerouted nets stay on the signal layers, M2 to M7, under the M8 and M9
# grid.
[frozen]
start = "build/varna_dwc_eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare groups of release 1.2: unloaded cells on their own tie cells, and spare flops that are new sinks of the clock leaves"

# core idle cycles between two queued layers (the Varna-DWC specification,
# section Start queue)
[[goal]]
figure = "bench_layer_gap_cycles"
max = 100

# The release 1.2 tile
[[macro]]
name = "dwc_tile"
lef = "build/dwc_tile_eco2/views/dwc_tile.lef"
gds = "build/dwc_tile_eco2/6_final.gds"
lib = { slow = "build/dwc_tile_eco2/views/dwc_tile_ss.lib", typical = "build/dwc_tile_eco2/views/dwc_tile_tt.lib", fast = "build/dwc_tile_eco2/views/dwc_tile_ff.lib" }
