#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/apb_cdc}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

rtl=(
  "$root/rtl/common/dwc_sync2.sv"
  "$root/rtl/common/dwc_reset_sync.sv"
  "$root/rtl/top/dwc_reset_ctrl.sv"
  "$root/rtl/top/dwc_apb_regs.sv"
  "$root/rtl/top/dwc_cdc.sv"
)

# RTL lint, every warning fatal, with and without the synchronizers'
# simulation model
# The handshake resets clear the synchronizers asynchronously and the
# handshake ends synchronously, as the reset scheme requires.
for define in "" "-DDWC_SYNC_JITTER"; do
  for top in dwc_cdc dwc_reset_ctrl; do
    verilator --lint-only -Wall -Wno-SYNCASYNCNET $define --top-module $top \
      "${rtl[@]}" > "$build/lint_$top.log" 2>&1 || {
      cat "$build/lint_$top.log"
      echo "apb_cdc: lint failed"
      exit 1
    }
  done
done
verilator --lint-only -Wall --top-module dwc_apb_regs \
  "$root/rtl/top/dwc_apb_regs.sv" > "$build/lint_regs.log" 2>&1 || {
  cat "$build/lint_regs.log"
  echo "apb_cdc: lint failed"
  exit 1
}

# Testbench build. UNIT_DEFINES adds defines (the test's runs against the RTL
# before a mend). The initial block is one function: split, the simulator
# compiles a fork's join outside the part that declares it.
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal --sched-zero-delay -DDWC_SYNC_JITTER ${UNIT_DEFINES:-} \
  --timescale 1ps/100fs --x-assign unique --x-initial unique --output-split-cfuncs 0 \
  -j 2 --Mdir "$build/obj" --top-module apb_cdc_tb -o apb_cdc_tb \
  "${rtl[@]}" "$root/tests/unit/apb_cdc_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "apb_cdc: build failed"
  exit 1
}

status=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  if "$build/obj/apb_cdc_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
    echo "seed $seed: $(grep -E 'passed, [0-9]+ failed' "$log")"
  else
    grep -E '^FAIL|passed, [0-9]+ failed|fatal|timed out' "$log" | sed -n '1,20p' || true
    echo "seed $seed: failed, see $log"
    status=1
  fi
done
exit $status
