#!/bin/sh
# Builds the configuration ring bench and runs it from several random start states.
# Usage: tests/unit/run_cfg_link.sh BUILD_DIR [RTL_DIR] [SEEDS]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
rtl=${2:-$root/rtl}
seeds=${3:-1 2 3 4}
mkdir -p "$build"

# Every lint warning is fatal, an open port included, less the waivers in lint.vlt
verilator --binary --timing --assert -Wall "$root/tests/unit/lint.vlt" --timescale 1ns/1ps \
  --top-module cfg_link_tb -j 2 --Mdir "$build/obj" -o cfg_link_tb \
  "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/cfg_ring.sv" "$rtl/cfg_cdc.sv" \
  "$rtl/cfg_status_cdc.sv" "$rtl/cfg_link.sv" "$root/tests/unit/cfg_link_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "cfg_link bench: build failed"; exit 1; }

status=0
for seed in $seeds; do
  log="$build/seed$seed.log"
  "$build/obj/cfg_link_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -q '^PASS$' "$log"; then
    grep -E '^(latency|core reset|longest|ring reset|both resets|transfers)' "$log" | sed "s/^/seed $seed: /"
  else
    grep -E 'ERROR|FAIL|Error' "$log" | head -10
    echo "seed $seed: failed"
    status=1
  fi
done
exit $status
