#!/bin/sh
# Usage: flat_sessions.sh OUT (writes OUT/MODE_CORNER.log and OUT/lane_MODE_CORNER.log)
# Needs FLAT_STA and FLAT_OPENROAD (commands), FLAT_IDEAL_CLOCKS, FLAT_TOP_NETLIST,
# FLAT_LANE_NETLIST, FLAT_TOP_DEF, FLAT_LANE_DEF and FLAT_LANE_LEF; FLAT_TOP_SPEF_slow and the
# like name SPEF files, and where they are empty each level's parasitics come from its DEF.
set -e
out=$1
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
rm -f "$out"/*_slow.log "$out"/*_fast.log

for file in "$FLAT_TOP_NETLIST" "$FLAT_LANE_NETLIST"; do
  test -f "$file" || { echo "FAIL $file not found"; exit 1; }
done

# PARASITICS
# level_spef LEVEL DEF CORNER GIVEN: prints the SPEF to read, written from the DEF if none is given
level_spef() {
  if [ -n "$4" ]; then
    test -f "$4" || { echo "FAIL $4 not found" >&2; return 1; }
    echo "$4"
    return 0
  fi
  spef=$out/$1.spef
  if [ ! -f "$spef" ] || [ "$2" -nt "$spef" ]; then
    test -f "$2" || { echo "FAIL $2 not found" >&2; return 1; }
    CHECK_LEVEL=$1 CHECK_DEF=$2 CHECK_LANE_LEF=$FLAT_LANE_LEF CHECK_SPEF=$spef \
      $FLAT_OPENROAD "$here/level_parasitics.tcl" > "$out/$1_parasitics.log" 2>&1 \
      || { tail -20 "$out/$1_parasitics.log" >&2; rm -f "$spef"; return 1; }
  fi
  echo "$spef"
}

# SESSIONS
for corner in slow fast; do
  eval top_given=\$FLAT_TOP_SPEF_$corner
  eval lane_given=\$FLAT_LANE_SPEF_$corner
  top_spef=$(level_spef shorebird_prach "$FLAT_TOP_DEF" $corner "$top_given")
  lane_spef=$(level_spef prach_lane "$FLAT_LANE_DEF" $corner "$lane_given")
  for mode in func shift; do
    log=$out/${mode}_$corner.log
    {
      echo "PARASITICS top $top_spef"
      echo "PARASITICS lane $lane_spef"
      grep -h '^PARASITICS' "$out"/*_parasitics.log 2>/dev/null || true
    } > "$log"
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef \
      $FLAT_STA "$here/flat_timing.tcl" >> "$log" 2>&1 &
  done
done
wait

# LANE ALONE
# The lane's own clock insertion, with the same parasitics, after the flat sessions so that no
# more than four sessions run at once.
for corner in slow fast; do
  eval lane_given=\$FLAT_LANE_SPEF_$corner
  lane_spef=$(level_spef prach_lane "$FLAT_LANE_DEF" $corner "$lane_given")
  for mode in func shift; do
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_LANE_SPEF=$lane_spef \
      $FLAT_STA "$here/lane_timing.tcl" > "$out/lane_${mode}_$corner.log" 2>&1 &
  done
done
wait

for mode in func shift; do
  for corner in slow fast; do
    grep -q '^FLAT \(PASS\|FAIL\)' "$out/${mode}_$corner.log" || echo "FAIL ${mode}_$corner ended without a verdict"
    grep -q '^LANE DONE' "$out/lane_${mode}_$corner.log" || echo "FAIL lane_${mode}_$corner did not finish"
  done
done
