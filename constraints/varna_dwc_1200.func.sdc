# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
set_max_transition -clock_path 60 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# DATA PORTS
# The scratchpad abuts the south edge and takes 380 ps of each cycle.
# res_ready is included: it drives the hold select of the result flops
# without a pin flop and must still meet this budget.
set data_in [get_ports {act_valid act_data[*] wgt_valid wgt_data[*] res_ready}]
set data_out [get_ports {act_ready wgt_ready res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 380 $data_in
set_input_delay {*}$core_outside -min 0 $data_in
set_output_delay {*}$core_outside -max 380 $data_out
set_output_delay {*}$core_outside -min 0 $data_out

# INTERRUPT
set_output_delay {*}$core_outside -max 470 [get_ports irq]
set_output_delay {*}$core_outside -min 0 [get_ports irq]

# APB
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# SCAN
# The test controller drives these from core-clock flops beside the west
# edge, with the data ports' budget. Chain 8 runs on pclk. scan_en reaches
# every flop of the die and of the tiles, so it gets only the clock to
# output of the controller's flop at the pin.
set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# The tiles' chains enter tile 0 at the far east end, so the grade takes
# the controller's chain flops beside the pins, 100 ps of clock to output and
# a repeater, and leaves the rest of the cycle to the wire across the die.
set_input_delay {*}$core_outside -max 200 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 380 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$apb_outside -max 5500 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 5500 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asynchronous and enter only the four reset synchronizers,
# one for each reset in each domain. The bound of one core period lets an
# assertion reach every synchronizer in the cycle in which it arrives, so
# that act_ready, wgt_ready and res_valid fall in that cycle. Release is
# synchronous inside the block, so no hold check applies.
set resets [get_ports {rst_n presetn}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# clk and pclk are asynchronous. The crossings are toggles into dwc_sync2
# and command or status words held still until the toggle has passed. Each
# must settle within one core period, so that the far side never samples it
# more than a cycle late. scan_en, timed on clk, meets the pclk flops under
# the same bound. Hold has no meaning between unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
