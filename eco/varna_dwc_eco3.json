{
 "top": "varna_dwc",
 "files": [
  "build/varna_dwc_eco3/src/rtl/common/dwc_clock_gate.sv",
  "build/varna_dwc_eco3/src/rtl/common/dwc_reset_sync.sv",
  "build/varna_dwc_eco3/src/rtl/common/dwc_sync2.sv",
  "build/varna_dwc_eco3/src/rtl/tile/dwc_pe.sv",
  "build/varna_dwc_eco3/src/rtl/tile/dwc_psum_rf.sv",
  "build/varna_dwc_eco3/src/rtl/tile/dwc_tile.sv",
  "build/varna_dwc_eco3/src/rtl/tile/dwc_tile_ctrl.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_apb_regs.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_cdc.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_out_collect.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_res_drain.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_reset_ctrl.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_seq.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_skid.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_skid_ctrl.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_skid_res_slice.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_skid_wgt.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_sram_act_bank.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_sram_kbuf.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_sram_out_bank.sv",
  "build/varna_dwc_eco3/src/rtl/top/dwc_top_pipe.sv",
  "build/varna_dwc_eco3/src/rtl/top/varna_dwc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "varna_dwc_tb",
  "files": [
   "build/varna_dwc_eco3/src/tb/varna_dwc_ref_pkg.sv",
   "build/varna_dwc_eco3/src/tb/varna_dwc_tb_if.sv",
   "build/varna_dwc_eco3/src/tb/varna_dwc_bench_pkg.sv",
   "build/varna_dwc_eco3/src/tb/varna_dwc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "defines": [
   "DWC_SYNC_JITTER"
  ],
  "plusargs": [
   "+test=workload +verilator+rand+reset+2 +verilator+seed+10",
   "+test=backpressure +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
   "+test=backpressure +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
   "+test=apb +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=widths +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
   "+test=mode_switch +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_core +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=reset_apb +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
   "+test=reset_start +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
   "+test=reset_clear +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
   "+test=reset_tokens +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
   "+test=queue +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/varna_dwc.py",
 "macros": [
  "dwc_tile",
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/varna_dwc/setup.tcl",
  "sdc": [
   "constraints/varna_dwc.func.sdc",
   "constraints/varna_dwc.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pw_macs_per_cycle",
  "claimed": 128
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
