#!/bin/sh
# Builds the delay line bench of release 3.0 beside release 2.0 and runs it.
# Usage: tests/unit/run_delay_line_v3.sh V2_TREE V3_TREE BUILD_DIR
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
v2=$1
v3=$2
build=$3
seeds=${DELAY_LINE_SEEDS:-1 2 3}
cycles=${DELAY_LINE_CYCLES:-1000000}
mkdir -p "$build"

# KIT MEMORY MODELS
: "${PDK_ROOT:?PDK_ROOT must name the kit folder}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=""
for model in RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_2P_64x32_c2.v RM_IHPSG13_2P_core_behavioral_ideal.v; do
  if [ ! -f "$sram/$model" ]; then
    echo "delay line v3 bench: $sram/$model not found"
    exit 1
  fi
  models="$models $sram/$model"
done

# BOTH RELEASES' LANE FILES
# Release 2.0's modules take the prefix r20_ so that its delay wrapper elaborates beside
# release 3.0's, which stays in place.
sh "$root/tests/unit/lane_compare.sh" "$v2" "$build/release_2_0" r20_
sh "$root/tests/unit/lane_compare.sh" "$v3" "$build/release_3_0"

# Every lint warning is fatal, an open port included, less the waivers in lint.vlt
rm -f "$build"/seed*.log
verilator --binary --timing --assert -Wall "$root/tests/unit/lint.vlt" "$root/tests/unit/lint_v3.vlt" -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module delay_line_v3_tb -j 2 -I"$root/tests/unit" \
  --Mdir "$build/obj" -o delay_line_v3_tb \
  -f "$build/release_2_0/files.f" -f "$build/release_3_0/files.f" $models "$root/tests/unit/delay_line_v3_tb.sv" \
  > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "delay line v3 bench: build failed"; exit 1; }

# RUNS
status=0
for seed in $seeds; do
  log=$build/seed$seed.log
  "$build/obj/delay_line_v3_tb" +seed="$seed" +cycles="$cycles" > "$log" 2>&1 || true
  if grep -q '^PASS delay_line_v3_tb' "$log"; then
    grep -E '^(checks|[0-9]+ clock|PASS)' "$log"
  else
    grep -E '^(ERROR|FAIL|%Error)' "$log" | head -4
    grep -E '^errors by' "$log" || true
    tail -3 "$log"
    echo "delay line v3 bench: seed $seed failed"
    status=1
  fi
done
exit $status
