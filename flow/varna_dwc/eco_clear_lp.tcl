set corners {SS FF}
source flow/varna_dwc/setup.tcl
source flow/lib/spares/spares.tcl
source tools/hooks/eco.tcl
source flow/varna_dwc/eco_lib.tcl

# START
# The routed top of release 2.1 laid out before the clear mend, read from its
# DEF under the release 2.1 tile's abstract.
flow_read_routed_top $::env(START_DEF) $sdc_file
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# CLEAR MEND
# The clear request was the AND of the write, the IRQ_STATUS select, bit 0
# and the inverted clear_busy. Synthesis built clear_busy OR the inverted bit 0
# as the AO221 u_cdc._0540_ of the toggle, its acknowledgement and their
# inverses with the inverted bit 0 (a buffer of bit0_q's QN), and the
# inverter u_cdc._0541_ turns it into the term that the AO32 u_cdc._0542_
# ANDs with the write and the select. The inverter now reads the inverted
# bit 0 itself, so a clear no longer waits for the acknowledgement. The AO221
# keeps its inputs and drives nothing, and the acknowledgement flops stay in
# place, read by no logic. Every cell, net and load that the move relies on
# is checked by name first; another start database stops the stage here.
eco_expect_pins {
    u_cdc._0540_ A1 u_cdc._0061_   u_cdc._0540_ A2 u_cdc._0297_   u_cdc._0540_ B1 u_cdc._0062_
    u_cdc._0540_ B2 u_cdc._0296_   u_cdc._0540_ C  net4349
    {u_cdc.clear_toggle_q$_DFFE_PP_} QN u_cdc._0061_   {u_cdc.copy_clear_ack_q$_DFFE_PP_} QN u_cdc._0062_
    u_cdc._0538_ A u_cdc._0061_   u_cdc._0538_ Y u_cdc._0296_
    u_cdc._0539_ A u_cdc._0062_   u_cdc._0539_ Y u_cdc._0297_
    rebuffer4349 A _2980_   {u_apb_regs.bit0_q$_DFF_P_} QN _2980_   u_cdc._0542_ A3 u_cdc._0299_
}
set busy_or_bit0_n [eco_tap clear_busy_or_bit0_n u_cdc._0540_ Y AO221x1_ASAP7_75t_R {{u_cdc._0541_ A}}]
set bit0_n [eco_tap bit0_n rebuffer4349 Y BUFx2_ASAP7_75t_R \
    {{_6309_ C} {_6314_ C} {_7330_ A3} {u_apb_regs._165_ A} {u_cdc._0540_ C}}]
eco_tap clear_term u_cdc._0541_ Y INVx1_ASAP7_75t_R {{u_cdc._0542_ A3}}

global_route -start_incremental
eco_connect [eco_iterm u_cdc._0541_ A] $bit0_n
puts "ECO: clear mend: u_cdc._0541_/A moved from [$busy_or_bit0_n getName] to [$bit0_n getName]"

if {[llength [$block getInsts]] != $start_cells} { error "ECO: the cell count changed" }

# ROUTING AND FINAL
eco_route_and_write
