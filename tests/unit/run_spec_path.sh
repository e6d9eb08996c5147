#!/bin/sh
# Builds the spectrum path bench (framing, buffer, pass control) and runs it.
# Usage: tests/unit/run_spec_path.sh BUILD_DIR [RTL_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
rtl=${2:-$root/rtl}
mkdir -p "$build"

# The buffer runs on the kit's behavioural model of its single-port macro
: "${PDK_ROOT:?PDK_ROOT must name the kit folder}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$sram/$model" ]; then
    echo "spec path bench: $sram/$model not found"
    exit 1
  fi
done

# Every lint warning is fatal, an open port included, less the waivers in lint.vlt
verilator --binary --timing --assert -Wall "$root/tests/unit/lint.vlt" -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module spec_path_tb -j 2 --Mdir "$build/obj" -o spec_path_tb \
  "$root/rtl/prach_pkg.sv" "$root/tests/unit/clock_gate.sv" "$root/rtl/ihp/sram_sp_256x32.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$rtl/spec_ingress.sv" "$rtl/spec_buffer.sv" "$rtl/qinv_serial.sv" "$rtl/pass_ctrl.sv" \
  "$root/tests/unit/spec_path_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "spec path bench: build failed"; exit 1; }

log=$build/run.log
"$build/obj/spec_path_tb" > "$log" 2>&1 || true
grep -E '^(PASS|NOTE|ERROR)' "$log" || true
if grep -q '^PASS spec_path_tb$' "$log"; then
  exit 0
fi
grep -E 'FAIL|Error' "$log" | head -5
echo "spec path bench: failed"
exit 1
