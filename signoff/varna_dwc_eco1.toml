include = ["signoff/varna_dwc.limits.toml", "signoff/varna_dwc.common.toml", "signoff/varna_dwc.timing.toml"]
design = "eco/varna_dwc_eco1.json"

# The release 1.1 top: the start queue added by ECO to the routed release
# 1.0 top, against the synthesis of the patched RTL.
[files]
synth = "build/varna_dwc_eco1/1_synth.v"
def = "build/varna_dwc_eco1/6_final.def"
gds = "build/varna_dwc_eco1/6_final.gds"

# The ECO adds cells and rewires nets, so the netlist and its logic change.
# Every start cell keeps its place, the queue flop joins the pclk tree as a
# new sink, and the rerouted nets stay on M2 to M6, so V6 and every layer
# above it are untouched.
[frozen]
start = "build/varna_dwc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["u_apb_regs.start_queued_q$_DFFE_PP_"]
reason = "the queue flop of the start queue is a new sink of the pclk tree"

# core idle cycles between two queued layers (the Varna-DWC specification,
# section Start queue)
[[goal]]
figure = "bench_layer_gap_cycles"
max = 100

# The release 1.0 tile
[[macro]]
name = "dwc_tile"
lef = "build/dwc_tile/views/dwc_tile.lef"
gds = "build/dwc_tile/6_final.gds"
lib = { slow = "build/dwc_tile/views/dwc_tile_ss.lib", typical = "build/dwc_tile/views/dwc_tile_tt.lib", fast = "build/dwc_tile/views/dwc_tile_ff.lib" }
