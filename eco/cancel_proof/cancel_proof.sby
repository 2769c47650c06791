[tasks]
window
no_fall_window
no_power_up_window

[options]
mode prove
multiclock on
timeout 540

[engines]
abc pdr

[script]
window: read_slang --top cancel_miter -G FALL_WINDOW=1 -G POWER_UP_WINDOW=1 dwc_sync2.sv dwc_reset_sync.sv dwc_reset_ctrl.sv dwc_apb_regs.sv dwc_apb_regs_variant.sv dwc_cdc.sv queue_scope.sv cancel_miter.sv
no_fall_window: read_slang --top cancel_miter -G FALL_WINDOW=0 -G POWER_UP_WINDOW=1 dwc_sync2.sv dwc_reset_sync.sv dwc_reset_ctrl.sv dwc_apb_regs.sv dwc_apb_regs_variant.sv dwc_cdc.sv queue_scope.sv cancel_miter.sv
no_power_up_window: read_slang --top cancel_miter -G FALL_WINDOW=1 -G POWER_UP_WINDOW=0 dwc_sync2.sv dwc_reset_sync.sv dwc_reset_ctrl.sv dwc_apb_regs.sv dwc_apb_regs_variant.sv dwc_cdc.sv queue_scope.sv cancel_miter.sv
prep -top cancel_miter

[files]
dwc_sync2.sv
dwc_reset_sync.sv
dwc_reset_ctrl.sv
dwc_apb_regs.sv
dwc_apb_regs_variant.sv
dwc_cdc.sv
queue_scope.sv
cancel_miter.sv
