include = ["signoff/dwc_tile_1200.limits.toml", "signoff/dwc_tile.common.toml", "signoff/dwc_tile_1200.timing.toml"]
design = "designs/dwc_tile_1200.json"

# The tile of the 1.2 GHz grade, built on all layers by the tile's flow with
# the grade's constraints and settings.
[files]
synth = "build/dwc_tile_1200/1_synth.v"
def = "build/dwc_tile_1200/6_final.def"
gds = "build/dwc_tile_1200/6_final.gds"
