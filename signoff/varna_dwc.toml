include = ["signoff/varna_dwc.limits.toml", "signoff/varna_dwc.common.toml"]
design = "design.json"

[files]
synth = "build/varna_dwc/1_synth.v"
def = "build/varna_dwc/6_final.def"
gds = "build/varna_dwc/6_final.gds"
