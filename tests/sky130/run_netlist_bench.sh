#!/usr/bin/env bash
# tests/sky130/run_netlist_bench.sh [NETLIST] [RESULTS]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/sky130/shorebird_prach/synth.v}")
results=$(realpath -m "${2:-$root/build/sky130/netlist_bench}")
tests=${TESTS:-"workload eightroot backpressure framing config doppler gaps core_reset ring_reset both_reset transfer_core transfer_ring"}
jobs=${JOBS:-3}
limit_s=${LIMIT_S:-5400}
period_ns=6.51
sram=sky130_sram_1kbyte_1rw1r_32x256_8

# The simulator command comes from tools/tools.mk. It takes a file list with -f and the
# bench's plusargs, and must exit non-zero when the bench fails.
if [ -z "${GATE_SIM:-}" ]; then
  echo "FAIL: GATE_SIM is not set"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "FAIL: no netlist at $netlist"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing kit model $file"
    exit 1
  fi
done
mkdir -p "$results"
rm -f "$results"/*.log "$results"/*.time "$results"/summary.txt

# MEMORY MODEL
# The kit's memory model logs every access unless VERBOSE is 0, and the netlist carries no
# parameters, so every macro instance gets a defparam from a module of its own.
grep -oE "^ *$sram +(\\\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) " "$netlist" | awk '{print $2}' > "$results/macros.txt"
macro_count=$(wc -l < "$results/macros.txt")
if [ "$macro_count" -eq 0 ]; then
  echo "FAIL: no $sram instance in $netlist"
  exit 1
fi
{
  echo "module sram_quiet;"
  while read -r instance; do
    echo "  defparam prach_tb.dut.$instance .VERBOSE = 0;"
  done < "$results/macros.txt"
  echo "endmodule"
} > "$results/sram_quiet.v"

# FILE LIST
cat > "$results/files.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
-v $cells/primitives.v
-v $cells/sky130_fd_sc_hd.v
-v $sram_model
$netlist
$root/tb/prach_port_checks.sv
$root/tb/prach_tb.sv
$results/sram_quiet.v
EOF

# RUNS
run_test() {
  local test=$1
  local log=$results/$test.log
  local start end status
  start=$(date +%s)
  (cd "$root" && timeout "$limit_s" $GATE_SIM -f "$results/files.f" +test="$test" +period_ns=$period_ns) > "$log" 2>&1
  status=$?
  end=$(date +%s)
  echo "$status $((end - start))" > "$results/$test.time"
}

running=0
for test in $tests; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_test "$test" &
  running=$((running + 1))
done
wait

# RESULTS
# A run passes only with exit status 0, a BENCH PASS line and no BENCH FAIL line.
failed=0
printf '%-14s %-6s %8s %9s  %s\n' test result seconds cycles note > "$results/summary.txt"
for test in $tests; do
  log=$results/$test.log
  read -r status seconds < "$results/$test.time" || { status=missing; seconds=-; }
  cycles=$(grep -m1 '^FIGURE cycles' "$log" 2>/dev/null | awk '{print $3}')
  note=""
  if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
    if [ "$status" = 124 ]; then
      note="time-out after $limit_s s"
    else
      note=$(grep -m1 -E '^(BENCH FAIL|ERROR)' "$log" | cut -c1-100)
      [ -n "$note" ] || note="exit status $status, no bench verdict"
    fi
  fi
  printf '%-14s %-6s %8s %9s  %s\n' "$test" "$result" "$seconds" "${cycles:--}" "$note" >> "$results/summary.txt"
done
cat "$results/summary.txt"

total=$(echo $tests | wc -w)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
