#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${1:?usage: SIMULATE=COMMAND scripts/reset_x_sim.sh OUT_DIR}
top=varna_dwc_xsim_tb
bench=tests/xsim/$top.sv
cell_models=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
mkdir -p "$out"

fail() {
  echo "FAIL reset_x_sim: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
[ -n "$cell_models" ] || fail "no sequential cell models in the kit"

# FILE LIST
# The RTL as the sign-off command reads it (DESIGN_JSON, else design.json),
# the SRAM models and the kit's model of the clock-gate cell.
design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "$design has no file list"
{
  echo "$rtl"
  ls tb/models/*.v
  echo "$cell_models"
  echo "$bench"
} > "$out/files.f"
while read -r file; do
  [ -f "$file" ] || fail "missing input $file"
done < "$out/files.f"

# SIMULATION
# SIMULATE is the simulator's command line, in four states, with {files},
# {top} and {log} in place of its file list, top module and log.
log=$out/sim.log
rm -f "$log"
command=${SIMULATE//\{files\}/$out/files.f}
command=${command//\{top\}/$top}
command=${command//\{log\}/$log}
bash -c "$command"
status=$?

grep -E '^PASS |FAIL ' "$log" | sed 's/^.*FAIL /FAIL /'
summary=$(grep -E '^reset_x_sim: checked' "$log")
passed=$(grep -cE '^PASS ' "$log")
failed=$(grep -cE 'FAIL ' "$log")
if [ -z "$summary" ] || [ $((passed + failed)) -ne 7 ]; then
  fail "the simulation ended with $status and $((passed + failed)) of 7 results, see $log"
fi
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  fail "the simulator ended with $status, see $log"
fi
echo "$summary"
echo "reset_x_sim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
