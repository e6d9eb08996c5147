#!/usr/bin/env bash
# tests/xcheck/run_xcheck.sh [RESULTS]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath -m "${1:-$root/build/xcheck}")
test=core_reset
seed=4
period_ns=6.51
limit_s=${LIMIT_S:-900}

# The simulator command comes from tools/tools.mk. It takes a file list with -f and the bench's
# plusargs, starts every register and memory unknown, runs without timing checks and must exit
# non-zero on an error.
if [ -z "${XCHECK_SIM:-}" ]; then
  echo "FAIL: XCHECK_SIM is not set"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi

# RTL
# The design description lists the RTL; XCHECK_RTL may name another list, one file a line.
mkdir -p "$results"
rm -f "$results/run.log" "$results/rtl.txt"
if [ -n "${XCHECK_RTL:-}" ]; then
  cp "$XCHECK_RTL" "$results/rtl.txt"
else
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/shorebird_prach.json" > "$results/rtl.txt" || { echo "FAIL: cannot read the design description"; exit 1; }
fi
if [ ! -s "$results/rtl.txt" ]; then
  echo "FAIL: no RTL files"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_2P_64x32_c2.v $sram/RM_IHPSG13_2P_core_behavioral_ideal.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
for file in $models; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing kit model $file"
    exit 1
  fi
done

# CASE
# The bench's core reset case, preceded by a status read 200 cycles after the first reset, so
# that the status bytes leave on ring_out before any configuration is current.
case_dir=$results/cases/$test
mkdir -p "$case_dir"
cp "$root/tests/cases/$test/expect.hex" "$case_dir/expect.hex" || { echo "FAIL: no case $test"; exit 1; }
{
  echo "// $test with a status read first, written by tests/xcheck/run_xcheck.sh"
  printf '0c00%016x\n' 200
  printf '0d00%016x\n' 0
  printf '0e00%016x\n' 0
  grep -v '^//' "$root/tests/cases/$test/stim.hex"
} > "$case_dir/stim.hex"

# FILE LIST
{
  echo "+define+FUNCTIONAL"
  for file in $models; do
    echo "-v $file"
  done
  sed "s|^\([^/]\)|$root/\1|" "$results/rtl.txt"
  echo "$root/tb/prach_port_checks.sv"
  echo "$root/tb/prach_tb.sv"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$results/files.f"

# RUN
(cd "$root" && timeout "$limit_s" $XCHECK_SIM -f "$results/files.f" +test=$test +seed=$seed \
  +cases="$results/cases" +period_ns=$period_ns) > "$results/run.log" 2>&1
status=$?

# RESULT
# A pass needs exit status 0, the bench's pass, and the wrapper's count with both domains checked
# and nothing unknown.
grep -E '^(BENCH|XCHECK)|XCHECK' "$results/run.log" | head -20
summary=$(grep '^XCHECK [0-9]' "$results/run.log" | tail -1)
core_edges=$(echo "$summary" | awk '{print $2}')
ring_edges=$(echo "$summary" | awk '{print $5}')
unknowns=$(echo "$summary" | awk '{print $8}')
verdict=$(grep '^BENCH' "$results/run.log" | tail -1)
if [ "$status" -ne 0 ]; then
  echo "FAIL: exit status $status (124 is the $limit_s s limit)"
  exit 1
fi
if [ "$verdict" != "BENCH PASS" ]; then
  echo "FAIL: the bench did not pass"
  exit 1
fi
if [ -z "$summary" ] || [ "${core_edges:-0}" -eq 0 ] || [ "${ring_edges:-0}" -eq 0 ]; then
  echo "FAIL: no edges checked after reset"
  exit 1
fi
if [ "$unknowns" != 0 ]; then
  echo "FAIL: $unknowns unknown control outputs after reset"
  exit 1
fi
echo "PASS: no control output unknown after reset"
