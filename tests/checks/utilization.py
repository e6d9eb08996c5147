#!/usr/bin/env python3
"""Usage: utilization.py LEVEL DEF [--lane-lef LEF]"""
import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan  # noqa: E402

NAMES = {"prach_lane": "lane", "shorebird_prach": "spine"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(NAMES))
    parser.add_argument("def_file")
    parser.add_argument("--lane-lef", default=os.path.join(floorplan.ROOT, "build/prach_lane/views/prach_lane.lef"))
    args = parser.parse_args()

    # The floorplan check prints the block plan's figure (cells over the core less the macros
    # and their keep-out) beside its own row-based one, and this judges the plan's figure.
    run = subprocess.run([sys.executable, floorplan.__file__, args.level, args.def_file, "--lane-lef", args.lane_lef],
                         capture_output=True, text=True)
    line = next((l for l in run.stdout.splitlines() if re.match(r"(PASS|FAIL|MISS) utilization:", l)), None)
    match = re.search(r"\(([0-9.]+) um2 of cells over.*core less macros and keep-out is ([0-9.]+) um2 \(([0-9.]+)%\)",
                      line or "")
    if not match:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"UTILIZATION FAIL {args.level}: no utilization line from {os.path.basename(floorplan.__file__)}")
        return 1
    cells, placeable, percent = (float(v) for v in match.groups())
    passed = abs(percent - floorplan.UTILIZATION) <= floorplan.UTILIZATION_TOLERANCE
    print(f"UTILIZATION {'PASS' if passed else 'FAIL'} {NAMES[args.level]}: {percent:.1f}% "
          f"({cells:.0f} um2 of cells over {placeable:.0f} um2 placeable), target {floorplan.UTILIZATION:g} "
          f"+/- {floorplan.UTILIZATION_TOLERANCE:g}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
