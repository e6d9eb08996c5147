#!/bin/bash
# Usage: drc_extra.sh OUT_DIR GDS TOPCELL JOBS LIMIT
# Runs the parts of the kit's extra-rule deck on GDS, JOBS at a time, each under LIMIT seconds.
# DRC_DECK_DIR can name another folder holding sg13g2_maximal.drc, and DRC_PYTHON the Python.
set -u
out_dir=$1
gds=$2
topcell=$3
jobs=$4
limit=$5
deck_dir=${DRC_DECK_DIR:-$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks}
python=${DRC_PYTHON:-python3}
here=$(dirname "$0")

[ -f "$gds" ] || { echo "DRC FAIL: no layout $gds"; exit 1; }
mkdir -p "$out_dir/decks"
parts=$($python "$here/drc_split.py" "$deck_dir/sg13g2_maximal.drc" "$out_dir/decks") || { echo "$parts"; exit 1; }

# PARTS
# One thread a part: two threads did not shorten LU.a's steps.
run_part() {
  part=$1
  start=$(date +%s)
  timeout -k 60 "$limit" klayout -b -r "$out_dir/decks/$part.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$out_dir/$part.lyrdb" -rd log="$out_dir/$part.log" -rd threads=1 -rd run_mode=deep \
    > "$out_dir/$part.out" 2>&1
  status=$?
  echo "$part $status $(( $(date +%s) - start ))" > "$out_dir/$part.status"
}

rm -f "$out_dir"/*.status "$out_dir"/*.lyrdb
running=0
for part in $parts; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_part "$part" &
  running=$((running + 1))
done
wait

# VERDICT OF THE RUNS
# A part counts only when it exits 0, and a failed part's report is removed, since it may be cut short.
status=0
echo "part       exit  seconds"
for part in $parts; do
  if [ ! -f "$out_dir/$part.status" ]; then
    echo "DRC FAIL: part $part left no status"
    status=1
    continue
  fi
  read -r name code seconds < "$out_dir/$part.status"
  printf '%-10s %4s %8s\n' "$name" "$code" "$seconds"
  if [ "$code" -ne 0 ]; then
    [ "$code" -eq 124 ] && echo "DRC FAIL: part $name ran past $limit s" || echo "DRC FAIL: part $name exited $code"
    rm -f "$out_dir/$part.lyrdb"
    status=1
  fi
done
exit $status
