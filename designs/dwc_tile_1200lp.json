{
 "top": "dwc_tile",
 "files": [
  "build/varna_dwc_1200lp/src/rtl/common/dwc_clock_gate.sv",
  "build/varna_dwc_1200lp/src/rtl/tile/dwc_pe.sv",
  "build/varna_dwc_1200lp/src/rtl/tile/dwc_psum_rf.sv",
  "build/varna_dwc_1200lp/src/rtl/tile/dwc_tile.sv",
  "build/varna_dwc_1200lp/src/rtl/tile/dwc_tile_ctrl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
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
   "build/varna_dwc_1200lp/src/rtl/common/dwc_reset_sync.sv",
   "build/varna_dwc_1200lp/src/rtl/common/dwc_sync2.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_apb_regs.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_cdc.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_out_collect.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_res_drain.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_reset_ctrl.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_seq.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_skid.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_skid_ctrl.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_skid_res_slice.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_skid_wgt.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_sram_act_bank.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_sram_kbuf.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_sram_out_bank.sv",
   "build/varna_dwc_1200lp/src/rtl/top/dwc_top_pipe.sv",
   "build/varna_dwc_1200lp/src/rtl/top/varna_dwc.sv",
   "build/varna_dwc_1200lp/src/tb/varna_dwc_ref_pkg.sv",
   "build/varna_dwc_1200lp/src/tb/varna_dwc_tb_if.sv",
   "build/varna_dwc_1200lp/src/tb/varna_dwc_bench_pkg.sv",
   "build/varna_dwc_1200lp/src/tb/varna_dwc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload +period_ns=0.833",
   "+test=reset_tokens +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +period_ns=0.833"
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
   "constraints/dwc_tile_1200.func.sdc",
   "constraints/dwc_tile_1200.shift.sdc"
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
