# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# SCAN SHIFT
# Shift mode holds scan_en at 1 and the reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CHAIN IN AND OUT
# The functional budgets of the east and west edges hold in shift too.
set chain_in [get_ports {psum_in_data[*] psum_in_tok[*] wgt_in_data[*] wgt_in_valid scan_in[*]}]
set_input_delay {*}$outside -max 270 $chain_in
set_input_delay {*}$outside -min 20 $chain_in
set chain_out [get_ports {psum_out_data[*] psum_out_tok[*] wgt_out_data[*] wgt_out_valid scan_out[*]}]
set_output_delay {*}$outside -max 633 $chain_out
set_output_delay {*}$outside -min 0 $chain_out

# FROM THE TOP
set south [get_ports {act_in_valid act_in_data[*] act_in_tag[*] cfg_mode cfg_tile_id[*]}]
set_input_delay {*}$outside -max 400 $south
set_input_delay {*}$outside -min 20 $south
