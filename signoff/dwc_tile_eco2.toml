include = ["signoff/dwc_tile.limits.toml", "signoff/dwc_tile.common.toml", "signoff/dwc_tile.timing.toml"]
design = "designs/dwc_tile.json"

# The release 1.2 tile: spare groups added to the routed release 1.0 tile.
[files]
synth = "build/dwc_tile/1_synth.v"
def = "build/dwc_tile_eco2/6_final.def"
gds = "build/dwc_tile_eco2/6_final.gds"

# The spares take sites from fill and decap cells, their flops join clock
# leaves as new sinks, and their outputs drive nothing. The rerouted nets
# stay on the tile's layers, M1 to M6, so nothing above them changes.
[frozen]
start = "build/dwc_tile/6_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare groups of release 1.2: unloaded cells on their own tie cells, and spare flops that are new sinks of the clock leaves"
