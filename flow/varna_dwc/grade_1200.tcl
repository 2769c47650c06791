# CONSTRAINTS
set sdc_file constraints/varna_dwc_1200.func.sdc

# CLOCK TREE
# Each SRAM clock pin gets a buffer beside the nearest leaf driver, which in
# the grade's top was a BUFx4 for output banks 0 and 1 and input bank 3, and
# their clock pins saw up to 89.6 ps of slew at SS against the limit of 60
# (clock-slew check, run grade-spares-1). They take the tree's largest
# buffer.
set sram_clock_buffer BUFx12_ASAP7_75t_L

# REPAIR
# With a setup margin of 10 ps the grade's top ended with one path from
# res_ready to the far lane's result slice 0.5 ps short at sign-off, where
# the flow had read -3.4 ps (build v1200d), and repair on the routed database
# found nothing to gain there. Repair therefore aims at 15 ps, which ended
# 11.3 ps clear at sign-off (build tt_m15).
set setup_margin 15

# SPARES
# The spare groups are placed with the cells. A fix through a spare costs
# 37.2 ps + 1.86 ps/um at the top (the Varna-DWC specification, section
# Measured reach). The routed grade top without spares has a 10th
# percentile of functional endpoint slack of 167.0 ps at SS (run
# grade-spares-0), which that cost uses up at 69.8 um. The lane fences are
# emptied of every other cell before legalization, so no group joins one.
set spare_reach 69.8
set spare_share_pct 1.5
set spare_fences {}

# The groups are placed FIRM, so that later legalization leaves them
# together. Over the tile abstract with its pin-band metal, the tree and
# route stages moved a NAND2 of spare_21 to 5.2 um from its group's centre
# (spare report, run spacing-1).
set spare_group_status FIRM
set spare_units {
    {apb pclk cells {^u_apb_regs\.}}
    {crossing pclk cells {^u_cdc\.}}
    {sequencer clk cells {^u_seq\.}}
    {out_banks clk cells {^u_out_bank[01]\.}}
    {kernel_buffer clk cells {^u_kbuf\.}}
    {act_bank0 clk cells {^u_act_bank0\.}}
    {act_bank1 clk cells {^u_act_bank1\.}}
    {act_bank2 clk cells {^u_act_bank2\.}}
    {act_bank3 clk cells {^u_act_bank3\.}}
    {skid_lanes01 clk cells {^g_lane\\?\[[01]\\?\]\.u_skid\.}}
    {skid_lanes23 clk cells {^g_lane\\?\[[23]\\?\]\.u_skid\.}}
    {skid_lanes45 clk cells {^g_lane\\?\[[45]\\?\]\.u_skid\.}}
    {skid_lanes67 clk cells {^g_lane\\?\[[67]\\?\]\.u_skid\.}}
}
