include = ["signoff/varna_dwc_1200lp.limits.toml", "signoff/varna_dwc.common.toml", "signoff/varna_dwc_1200.timing.toml"]
design = "grade/varna_dwc_1200lp.json"

# The top of release 2.1, the 1.2 GHz grade with clock gates, built on all
# layers by the top's flow with the grade's constraints and its own settings,
# around the tile of release 2.1, with the clear mend made in its metal
# layers against the synthesis of the mended RTL.
[files]
synth = "build/varna_dwc_1200lp/1_synth.v"
def = "build/varna_dwc_1200lp/6_final.def"
gds = "build/varna_dwc_1200lp/6_final.gds"

# The clear mend is made in the metal layers of the top laid out before it:
# no cell is added, removed, moved or resized, the moved pin's nets stay on
# M2 to M4, and wires that the change removes lie on M5 at most, so every
# layer from V5 up is held.
[frozen]
start = "build/varna_dwc_1200lp_base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# The tile of release 2.1
[[macro]]
name = "dwc_tile"
lef = "build/dwc_tile_1200lp/views/dwc_tile.lef"
gds = "build/dwc_tile_1200lp/6_final.gds"
lib = { slow = "build/dwc_tile_1200lp/views/dwc_tile_ss.lib", typical = "build/dwc_tile_1200lp/views/dwc_tile_tt.lib", fast = "build/dwc_tile_1200lp/views/dwc_tile_ff.lib" }

# The grade's queued send waits for the core's idle level, which crosses
# beside the status copy.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.idle_level_q"]
reason = "the core's idle level, on which the queue sends a queued start, into a dwc_sync2; the queue also waits for the status copy to acknowledge its last start, and a reset or a late sample reads busy and only delays the send (the Varna-DWC specification, section Queued send of the 1.2 GHz grade)"
