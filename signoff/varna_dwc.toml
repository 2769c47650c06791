include = ["signoff/varna_dwc.limits.toml", "signoff/varna_dwc.common.toml", "signoff/varna_dwc.timing.toml"]
design = "design.json"

[files]
synth = "build/varna_dwc/1_synth.v"
def = "build/varna_dwc/6_final.def"
gds = "build/varna_dwc/6_final.gds"

# The release 1.0 tile
[[macro]]
name = "dwc_tile"
lef = "build/dwc_tile/views/dwc_tile.lef"
gds = "build/dwc_tile/6_final.gds"
lib = { slow = "build/dwc_tile/views/dwc_tile_ss.lib", typical = "build/dwc_tile/views/dwc_tile_tt.lib", fast = "build/dwc_tile/views/dwc_tile_ff.lib" }

# FAULTS
# With the sequencer's warm-up count inverted every result word is still
# right, so the bench passes; the array freezes 32 wavefronts early.
[[fault]]
patch = "tests/bank_full/warm_mutant.patch"
command = "make bank-full"
says = "the freeze point is 681"
