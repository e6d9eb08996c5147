#!/bin/sh
# Usage: tests/unit/lane_compare.sh TREE OUT_DIR [PREFIX]
set -eu

tree=$(cd "$1" && pwd)
out=$2
prefix=${3:-}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# LANE FILES
# The lane's files from the tree's own design description, with the bench's behavioural clock
# gate in place of the kit's cell wrapper.
design="$tree/designs/prach_lane.json"
[ -f "$design" ] || { echo "lane_compare: no $design"; exit 1; }
files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if name != "rtl/ihp/clock_gate.sv":
        print(name)
print("tests/unit/clock_gate.sv")
' "$design")

for file in $files; do
  [ -f "$tree/$file" ] || { echo "lane_compare: no $tree/$file"; exit 1; }
done

# LIST IN PLACE
if [ -z "$prefix" ]; then
  for file in $files; do
    echo "$tree/$file"
  done > "$out/files.f"
  exit 0
fi

# RENAMED COPY
# Every module and package that the files declare takes the prefix, wherever its name stands as
# a whole word, so the copy elaborates beside the unrenamed lane. The kit's memory models are
# not in the list and stay shared.
names=$(cd "$tree" && sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $files | sort -u)
echo "$names" | grep -qx prach_lane || { echo "lane_compare: no module prach_lane in $tree"; exit 1; }

rename=""
for name in $names; do
  rename="$rename -e s/\\<$name\\>/$prefix$name/g"
done

for file in $files; do
  mkdir -p "$out/$(dirname "$file")"
  sed $rename "$tree/$file" > "$out/$file"
  echo "$out/$file"
done > "$out/files.f"

# Every declaration must carry the prefix after the edit.
left=$(cd "$out" && sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $files | grep -v "^$prefix" || true)
[ -z "$left" ] || { echo "lane_compare: not renamed: $left"; exit 1; }
echo "$(echo "$names" | wc -l) modules and packages renamed with $prefix into $out"
