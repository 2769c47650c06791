[options]
mode prove
multiclock on
timeout 540

[engines]
abc pdr

[script]
read_slang -D DWC_CLEAR_BUSY_PORTS --top queue_miter dwc_sync2.sv dwc_reset_sync.sv dwc_reset_ctrl.sv dwc_apb_regs.sv dwc_apb_regs_variant.sv dwc_cdc.sv queue_scope.sv queue_miter.sv
prep -top queue_miter

[files]
dwc_sync2.sv
dwc_reset_sync.sv
dwc_reset_ctrl.sv
dwc_apb_regs.sv
dwc_apb_regs_variant.sv
dwc_cdc.sv
queue_scope.sv
queue_miter.sv
