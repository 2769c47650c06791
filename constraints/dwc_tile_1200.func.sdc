# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Each input is driven by a flop or a repeater of the top or of the east neighbour.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CHAIN IN, EAST EDGE
# The east neighbour's row-3 flops reach its pins within 200 ps of the mean
# arrival, and the channel adds up to 70 ps.
set chain_in [get_ports {psum_in_data[*] psum_in_tok[*] wgt_in_data[*] wgt_in_valid scan_in[*]}]
set_input_delay {*}$outside -max 270 $chain_in
set_input_delay {*}$outside -min 20 $chain_in

# CHAIN OUT, WEST EDGE
# Row-3 flops drive these pins directly and must reach them within 200 ps of
# the mean arrival, which leaves 633 ps of the period to the west neighbour.
set chain_out [get_ports {psum_out_data[*] psum_out_tok[*] wgt_out_data[*] wgt_out_valid scan_out[*]}]
set_output_delay {*}$outside -max 633 $chain_out
set_output_delay {*}$outside -min 0 $chain_out

# FROM THE TOP, SOUTH EDGE
# These come from top flops one hop away: about 100 ps of scan-flop clock to
# output at SS, up to 150 ps of buffered wire across the south band, 30 ps of
# spread from the mean arrival and 5% OCV, near 300 ps. The budget of 400 ps
# leaves the top 100 ps of margin and the tile 405 ps, the period less the
# 400 ps and the 28 ps of setup uncertainty, for its port buffers, the rst_n
# and scan_en trees and setup.
set south [get_ports {rst_n act_in_valid act_in_data[*] act_in_tag[*] cfg_mode cfg_tile_id[*] scan_en}]
set_input_delay {*}$outside -max 400 $south
set_input_delay {*}$outside -min 20 $south
