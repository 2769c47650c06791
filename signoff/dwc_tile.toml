include = ["signoff/dwc_tile.limits.toml", "signoff/dwc_tile.common.toml", "signoff/dwc_tile.timing.toml"]
design = "designs/dwc_tile.json"

[files]
synth = "build/dwc_tile/1_synth.v"
def = "build/dwc_tile/6_final.def"
gds = "build/dwc_tile/6_final.gds"
