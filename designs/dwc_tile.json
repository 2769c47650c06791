{
 "top": "dwc_tile",
 "files": [
  "rtl/common/dwc_clock_gate.sv",
  "rtl/tile/dwc_pe.sv",
  "rtl/tile/dwc_psum_rf.sv",
  "rtl/tile/dwc_tile.sv",
  "rtl/tile/dwc_tile_ctrl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "varna_dwc_tb",
  "files": [
   "rtl/common/dwc_reset_sync.sv",
   "rtl/common/dwc_sync2.sv",
   "rtl/top/dwc_apb_regs.sv",
   "rtl/top/dwc_cdc.sv",
   "rtl/top/dwc_out_collect.sv",
   "rtl/top/dwc_res_drain.sv",
   "rtl/top/dwc_reset_ctrl.sv",
   "rtl/top/dwc_seq.sv",
   "rtl/top/dwc_skid.sv",
   "rtl/top/dwc_skid_ctrl.sv",
   "rtl/top/dwc_skid_res_slice.sv",
   "rtl/top/dwc_skid_wgt.sv",
   "rtl/top/dwc_sram_act_bank.sv",
   "rtl/top/dwc_sram_kbuf.sv",
   "rtl/top/dwc_sram_out_bank.sv",
   "rtl/top/dwc_top_pipe.sv",
   "rtl/top/varna_dwc.sv",
   "tb/varna_dwc_ref_pkg.sv",
   "tb/varna_dwc_tb_if.sv",
   "tb/varna_dwc_bench_pkg.sv",
   "tb/varna_dwc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload",
   "+test=reset_tokens +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/varna_dwc.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dwc_tile/setup.tcl",
  "sdc": [
   "constraints/dwc_tile.func.sdc",
   "constraints/dwc_tile.shift.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
