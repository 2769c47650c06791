#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:?usage: tests/bank_full/run.sh SOURCE_ROOT}" && pwd) || exit 1
cd "$root"

fail() {
  echo "bank_full: $*"
  exit 1
}

# A patched release lives in FOLDER/src, so the build is named after FOLDER.
name=$(basename "$source_root")
[ "$name" = src ] && name=$(basename "$(dirname "$source_root")")
[ "$source_root" = "$root" ] && name=checkout
build=${BUILD_DIR:-build/bank_full/$name}
seeds=${SEEDS:-"1 2"}
period=${PERIOD_NS:-0.941}
mkdir -p "$build"

# FILE LIST
# The RTL list of design.json under SOURCE_ROOT, the SRAM models, and the
# kit's model of the clock-gate cell behind dwc_clock_gate.
cell_models=$(ls "${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
[ -n "$cell_models" ] || fail "no sequential cell models in the kit (FLOW_HOME)"
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json) ||
  fail "design.json has no file list"
{
  for file in $rtl; do echo "$source_root/$file"; done
  ls "$source_root"/tb/models/*.v
  echo "$cell_models"
  echo "$source_root/tb/varna_dwc_ref_pkg.sv"
  echo "$source_root/tb/varna_dwc_tb_if.sv"
  echo "$source_root/tb/varna_dwc_bench_pkg.sv"
  echo "$root/tests/bank_full/bank_full_tb.sv"
} > "$build/files.f"
while read -r file; do
  [ -f "$file" ] || fail "missing input $file"
done < "$build/files.f"

# BUILD
started=$SECONDS
rm -rf "$build/obj"
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -DDWC_SYNC_JITTER \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4 \
  --Mdir "$build/obj" --top-module bank_full_tb -o bank_full_tb \
  -f "$build/files.f" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  fail "build failed, see $build/build.log"
}
echo "bank_full: $name built in $((SECONDS - started)) s"

# RUNS
# The case files are read from tests/cases, relative to the checkout.
status=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  started=$SECONDS
  timeout 900 "$build/obj/bank_full_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +seed="$seed" +period_ns="$period" > "$log" 2>&1
  code=$?
  figures=$(sed -n 's/^\[.*\] \([a-z_0-9]*\): \([0-9]*\) \(of [0-9]* \)\{0,1\}beats taken \(before the array froze\|after one bank returned\).*/\1 \2/p' "$log" | paste -sd, - | sed 's/,/, /g')
  verdict=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$log")
  if [ $code -eq 124 ]; then
    verdict="timed out after 900 s"
  elif [ $code -ne 0 ] && [ -z "$verdict" ]; then
    verdict="simulator ended with $code"
  fi
  echo "seed $seed: ${verdict:-no verdict}; beats taken: ${figures:-none} (freeze points 681, then 937); $((SECONDS - started)) s"
  if [ "$verdict" != "BENCH PASS" ] || [ $code -ne 0 ]; then
    grep -E '^ERROR' "$log" | head -10
    echo "seed $seed: see $log"
    status=1
  fi
done
exit $status
