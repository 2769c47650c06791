# CONSTRAINTS
set sdc_file constraints/dwc_tile_1200.func.sdc

# CLOCK TREE
# With leaves of 40 pins the first grade tile came out at 29.7 ps of skew at
# SS against the bound of 25: the register file's gated leaves arrived 11 ps
# after the mean and 46 free control flops 18 ps before it (tree-bounds check
# on the build of 25284d3). Leaves of 32 pins gave 14.6 ps.
set clock_leaf_pins 32

# ROUTING
# The top's detailed routing left spacing faults beside eight tiles (run
# v1200a): an M6 wire of the tile 37 nm from its west edge met the top's VSS
# strap there, and vias that the top dropped just outside wgt_out_data[18]
# met the tile's own M4 beside that pin.
set edge_keepout 0.3

# SPARES
# The spare groups are placed with the cells. A fix through a spare costs
# 50.2 ps + 3.14 ps/um in the tile (the Varna-DWC specification, section
# Measured reach). The routed grade tile without spares has a 10th
# percentile of functional endpoint slack of 57.0 ps at SS (run
# grade-spares-0), so such a fix reaches 2.2 um, which no count of groups
# covers. The count is the share floor instead, ten groups, because that
# tile already fills 55.1% of its core against at most 56%. At a reach of
# 20 um the units and three more groups cover the core, and the floor adds
# the tenth.
set spare_reach 20
set spare_share_pct 1.5
set spare_fences {u_rf}                ;# the register file's muxes lie in its fence
set spare_units {
    {rf_muxes clk neighbours {^u_rf\.entry_q}}
    {pe_rows01_cols01 clk cells {^g_row\\?\[[01]\\?\]\.g_col\\?\[[01]\\?\]\.u_pe\.}}
    {pe_rows01_cols23 clk cells {^g_row\\?\[[01]\\?\]\.g_col\\?\[[23]\\?\]\.u_pe\.}}
    {pe_rows23_cols01 clk cells {^g_row\\?\[[23]\\?\]\.g_col\\?\[[01]\\?\]\.u_pe\.}}
    {pe_rows23_cols23 clk cells {^g_row\\?\[[23]\\?\]\.g_col\\?\[[23]\\?\]\.u_pe\.}}
    {hop_adder clk cone {psum_in_data* {^g_row\\?\[0\\?\]\.}}}
}
