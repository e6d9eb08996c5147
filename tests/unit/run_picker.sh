#!/bin/sh
# Builds the peak picker bench and runs every case in tests/cases/picker.
# Usage: tests/unit/run_picker.sh BUILD_DIR [RTL_DIR] [CASES_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
rtl=${2:-$root/rtl}
cases=${3:-$root/tests/cases/picker}
mkdir -p "$build"

# Every lint warning is fatal, an open port included, less the waivers in lint.vlt
verilator --binary --timing --assert -Wall "$root/tests/unit/lint.vlt" --top-module peak_picker_tb -j 2 \
  -I"$root/tests/unit" \
  --Mdir "$build/obj" -o peak_picker_tb \
  "$root/tests/unit/peak_picker_tb.sv" \
  "$root/tests/unit/clock_gate.sv" \
  "$rtl/peak_picker.sv" "$rtl/window_setup.sv" "$rtl/window_track.sv" \
  "$rtl/picker_pair.sv" "$rtl/running_max.sv" "$rtl/pair_test.sv" \
  "$rtl/threshold_mult.sv" "$rtl/report_fifo.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "picker bench: build failed"; exit 1; }

status=0
count=0
for case in "$cases"/*/; do
  name=$(basename "$case")
  count=$((count + 1))
  if ! "$build/obj/peak_picker_tb" +case="$case" +out="$build/$name.out" > "$build/$name.log" 2>&1; then
    tail -5 "$build/$name.log"
    echo "$name: simulation failed"
    status=1
    continue
  fi
  grep FIGURE "$build/$name.log" | sort | uniq -c | sed "s/^/$name: /"
  python3 "$root/tests/unit/picker_cases.py" check "$case" "$build/$name.out" || status=1
done

if [ "$count" -eq 0 ]; then
  echo "picker bench: no cases found"
  exit 1
fi
exit $status
