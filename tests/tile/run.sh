#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/tile_test}
jobs=${JOBS:-4}
seed=${SEED:-1}
depths=${DEPTHS:-12 16 20 24}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failed=0

for depth in $depths; do
  folder=$build/rf$depth
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
      --top-module dwc_tile_dw_tb -GRF_DEPTH=$depth -Mdir "$folder" -o sim \
      tb/varna_dwc_ref_pkg.sv rtl/common/dwc_clock_gate.sv rtl/tile/*.sv "$cell_models" \
      tests/tile/dwc_tile_dw_tb.sv > "$folder/build.log" 2>&1; then
    echo "FAIL RF_DEPTH=$depth (build, see $folder/build.log)"
    failed=1
    continue
  fi
  "$folder/sim" +seed=$seed > "$folder/run.log" 2>&1
  grep -E "^(ERROR|  )" "$folder/run.log" | head -40
  if grep -qx "PASS RF_DEPTH=$depth" "$folder/run.log"; then
    echo "PASS RF_DEPTH=$depth"
  else
    grep -E "^FAIL" "$folder/run.log" || echo "FAIL RF_DEPTH=$depth (no verdict, see $folder/run.log)"
    failed=1
  fi
done

exit $failed
