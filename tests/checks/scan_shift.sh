#!/bin/sh
# Usage: scan_shift.sh OUT LEVEL NETLIST DEF [LANE_NETLIST LANE_DEF]
# Needs SIM_BUILD (the simulator's build command), CELL_LIBERTY and SRAM_MODELS in the environment,
# and Yosys, which writes the cells' models from their Liberty.
set -e
out=$1
level=$2
netlist=$3
def=$4
lane_netlist=$5
lane_def=$6
here=$(cd "$(dirname "$0")" && pwd)

for file in "$netlist" "$def" $lane_netlist $lane_def "$CELL_LIBERTY" $SRAM_MODELS; do
  test -f "$file" || { echo "FAIL $file not found"; exit 1; }
done
if [ "$level" = shorebird_prach ] && [ -z "$lane_def" ]; then
  echo "FAIL the top needs the lane's netlist and DEF"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# CHAIN LENGTHS
# The lane's abstract comes from LANE_LEF where the caller names one, since the tree's own build
# folder may hold another release's lane.
if [ "$level" = shorebird_prach ]; then
  python3 "$here/scan_lengths.py" "$level" "$def" --lane-def "$lane_def" ${LANE_LEF:+--lane-lef "$LANE_LEF"} \
    > "$out/lengths.txt"
  define=+define+TOP_LEVEL
else
  python3 "$here/scan_lengths.py" "$level" "$def" > "$out/lengths.txt"
  define=
fi

# CELL MODELS
${YOSYS:-yosys} -q -p "read_liberty -ignore_miss_func $CELL_LIBERTY; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || { tail -5 "$out/cells.log"; exit 1; }

# NETLIST COPIES
# Fill cells are left out, which saves much of the build time. An instance that has the name of
# a net (the top's clock_trunk buffer) is renamed, since the simulator takes both as one object.
for file in $lane_netlist "$netlist"; do
  python3 - "$file" "$out/$(basename "$(dirname "$file")")_$(basename "$file")" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^ *sg13g2_(fill|decap)_[0-9]+ .*?;\n", "", text, flags=re.M | re.S)
nets = set(re.findall(r"^ *wire (?:\[[^]]*\] )?([^\s;]+)", text, re.M))
def rename(match):
    name = match.group(2)
    return f"{match.group(1)}{name}_cell " if name in nets else match.group(0)
text = re.sub(r"^( *\w+ )(\S+) (?=\()", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
done

# BUILD AND RUN
{
  echo "--x-initial unique --x-assign unique $define"
  echo "$out/cells.v"
  echo "$here/sg13g2_slgcp_1.v"
  for file in $SRAM_MODELS; do echo "$file"; done
  for file in $lane_netlist "$netlist"; do echo "$out/$(basename "$(dirname "$file")")_$(basename "$file")"; done
  echo "$here/scan_shift_tb.sv"
} > "$out/files.f"
$SIM_BUILD --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL the simulation did not build"; exit 1; }
"$out/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 $(cat "$out/lengths.txt") > "$out/run.log" 2>&1 \
  || { grep '^SCAN' "$out/run.log"; tail -3 "$out/run.log"; exit 1; }
grep '^SCAN' "$out/run.log"
grep -q '^SCAN PASS' "$out/run.log"
