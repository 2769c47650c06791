patience = 3

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers sit at word offsets and paddr[1:0] is ignored (the Varna-DWC specification, section Registers)"

# CLOCK CROSSINGS
# Every crossing between pclk and clk goes through the CDC unit.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_toggle_q", "u_cdc.clear_toggle_q", "u_cdc.status_req_q", "u_cdc.status_ack_q", "u_apb_regs.irq_enable_q"]
reason = "the toggles of the start, interrupt-clear and status handshakes and the interrupt enable level, each into a dwc_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.start_mode", "u_apb_regs.start_pixels", "u_apb_regs.start_sets", "u_apb_regs.start_width", "u_apb_regs.start_height"]
to = ["u_cdc.core_mode", "u_cdc.core_pixels", "u_cdc.core_sets", "u_cdc.core_width", "u_cdc.core_height"]
reason = "the command word is held in the pclk domain until its start is acknowledged, and the core takes it on the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_busy_q", "u_cdc.snapshot_done_pending_q", "u_cdc.snapshot_layers_done_q", "u_cdc.snapshot_word_count_q", "u_cdc.snapshot_start_ack_q", "u_cdc.snapshot_clear_ack_q"]
to = ["u_cdc.status_busy", "u_cdc.status_done_pending", "u_cdc.status_layers_done", "u_cdc.status_word_count", "u_cdc.copy_start_ack_q", "u_cdc.copy_clear_ack_q"]
reason = "the status snapshot is held in the clk domain until the next request, and the APB side takes it on the synchronized acknowledge"

# Shift holds both resets inactive, so the reset entry is for functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and reaches only the reset synchronizers of both domains"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# PORT BUDGETS
# The specification's budgets of the data, interrupt and APB ports bind in
# functional mode. The shift constraints keep them for the flops that keep
# their data inputs in shift, so they are held to the same values there.
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "psel"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "penable"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "pwrite"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "paddr"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "pwdata"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "prdata"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "pready"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "pslverr"
modes = ["shift"]
output_ns = [0.0, 5.5]

# The test controller drives the scan ports from flops beside the west
# edge: the pclk chain with the APB budget and the core-clock chains as each
# grade's timing file gives. scan_en, which is held in shift, gets the clock
# to output of its flop.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 5.5]

# DRIVERS AND LOADS
# The clocks come from the NPU's tree, every other input from a flop or a
# repeater of the scratchpad or the host, and every output sees 4 fF.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
