include = ["signoff/dwc_tile_1200lp.limits.toml", "signoff/dwc_tile.common.toml", "signoff/dwc_tile_1200.timing.toml"]
design = "designs/dwc_tile_1200lp.json"

# The tile of release 2.1, the 1.2 GHz grade with clock gates, built on all
# layers by the tile's flow with the grade's constraints and its own
# settings.
[files]
synth = "build/dwc_tile_1200lp/1_synth.v"
def = "build/dwc_tile_1200lp/6_final.def"
gds = "build/dwc_tile_1200lp/6_final.gds"
