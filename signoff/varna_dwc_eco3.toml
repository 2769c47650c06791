include = ["signoff/varna_dwc.limits.toml", "signoff/varna_dwc.common.toml", "signoff/varna_dwc.timing.toml"]
design = "eco/varna_dwc_eco3.json"

# The release 1.3 top: the cancel of a queued start, made in the metal
# layers of the routed release 1.2 top with its spare cells, against the
# synthesis of the patched RTL.
[files]
synth = "build/varna_dwc_eco3/1_synth.v"
def = "build/varna_dwc_eco3/6_final.def"
gds = "build/varna_dwc_eco3/6_final.gds"

# No cell is added, removed, moved or resized. The rewired nets stay on M2 to
# M4, and wires that the change removes lie on M5 at most, so every layer from
# V5 up is held.
[frozen]
start = "build/varna_dwc_eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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
