#!/usr/bin/env python3
"""Usage: clock_tree.py TREE_DIR (the sessions' logs LEVEL_CORNER.log of clock_tree.tcl)"""
import os
import re
import sys

LEVELS = {"prach_lane": ["core_clk"], "shorebird_prach": ["core_clk", "ring_clk"]}
CORNERS = ["slow", "fast"]
NUMBER = r"(-?[0-9]+\.[0-9]+)"


def read_log(path, problems):
    """{clock: {'levels', 'cells', 'sinks', 'arrivals', 'latency', 'skew'}} of one session."""
    clocks = {}
    if not os.path.isfile(path):
        problems.append(f"{path} not found")
        return clocks
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]
    if not any(line.startswith("TREE DONE") for line in lines):
        problems.append(f"{path}: the session did not finish")
        for line in lines[-5:]:
            print(f"  {line}")
    clock, in_rise = None, False
    for line in lines:
        words = line.split()
        if line.startswith("TREE ") and len(words) == 4 and words[2] == "levels":
            clock = words[1]
            clocks[clock] = {"levels": int(words[3]), "cells": [], "sinks": [], "arrivals": []}
        elif line.startswith("CELLS "):
            match = re.match(r"CELLS (\S+) ([0-9]+) (\S+) (\S+) ([0-9]+)$", line)
            if not match or match.group(1) not in clocks:
                problems.append(f"{path}: unparsed line '{line}'")
                continue
            clocks[match.group(1)]["cells"].append((int(match.group(2)), match.group(3), match.group(4),
                                                    int(match.group(5))))
        elif line.startswith("SINKS "):
            match = re.match(r"SINKS (\S+) ([0-9]+) (\S+) (\S+) ([0-9]+)$", line)
            if not match or match.group(1) not in clocks:
                problems.append(f"{path}: unparsed line '{line}'")
                continue
            clocks[match.group(1)]["sinks"].append((int(match.group(2)), match.group(3), match.group(4),
                                                    int(match.group(5))))
        elif line.startswith("ARRIVAL "):
            match = re.match(rf"ARRIVAL (\S+) ([0-9]+) (\S+) (\S+) ([0-9]+) {NUMBER} {NUMBER}$", line)
            if not match or match.group(1) not in clocks:
                problems.append(f"{path}: unparsed line '{line}'")
                continue
            clocks[match.group(1)]["arrivals"].append((match.group(3), match.group(4), float(match.group(6)),
                                                       float(match.group(7))))
        # The latency report's rising section: least and greatest latency, then the skew.
        elif line.startswith("Clock "):
            clock, in_rise = words[1], False
        elif line.strip() == "rise -> rise":
            in_rise = True
        elif line.strip() == "fall -> fall":
            in_rise = False
        elif in_rise and clock in clocks:
            match = re.match(rf"\s*{NUMBER}\s+{NUMBER} latency$", line)
            if match:
                clocks[clock]["latency"] = (float(match.group(1)), float(match.group(2)))
            match = re.match(rf"\s*{NUMBER} skew$", line)
            if match:
                clocks[clock]["skew"] = float(match.group(1))
    return clocks


def ps(value):
    return f"{value * 1000:.0f}"


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        print("TREE FAIL wrong arguments")
        return 1
    problems = []
    for level, wanted in LEVELS.items():
        sessions = {corner: read_log(os.path.join(sys.argv[1], f"{level}_{corner}.log"), problems)
                    for corner in CORNERS}
        for clock in wanted:
            tree = sessions["slow"].get(clock)
            if tree is None or not tree["cells"] or not tree["sinks"]:
                problems.append(f"{level}: no tree of {clock}")
                continue
            if sessions["fast"].get(clock, {}).get("cells") != tree["cells"]:
                problems.append(f"{level}: the fast session's tree of {clock} differs from the slow one's")

            # STRUCTURE
            print(f"{level} {clock}: {tree['levels']} levels from the port to the deepest sink")
            print(f"{'level':>5} {'cells':>6}  cell types")
            for depth in range(1, tree["levels"] + 1):
                cells = [(master, count) for cell_depth, _, master, count in tree["cells"] if cell_depth == depth]
                sinks = [(kind, master, count) for sink_depth, kind, master, count in tree["sinks"]
                         if sink_depth == depth]
                types = ", ".join(f"{master} {count}" for master, count in sorted(cells))
                line = f"{depth:>5} {sum(count for _, count in cells):>6}  {types}"
                if sinks:
                    line += "; drives " + ", ".join(f"{count} {kind} ({master})" for kind, master, count in sinks)
                print(line)
            for depth, kind, master, count in tree["sinks"]:
                if depth == 0:
                    print(f"{0:>5} {0:>6}  port drives {count} {kind} ({master})")
            totals = {}
            for _, kind, _, count in tree["cells"]:
                totals[kind] = totals.get(kind, 0) + count
            sink_totals = {}
            for _, kind, _, count in tree["sinks"]:
                sink_totals[kind] = sink_totals.get(kind, 0) + count
            depths = [depth for depth, kind, _, _ in tree["sinks"] if kind in ("register", "macro")]
            print(f"tree cells: {totals.get('buffer', 0)} buffers, {totals.get('inverter', 0)} inverters, "
                  f"{totals.get('gate', 0)} clock gates; sinks: "
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(sink_totals.items()))
                  + f", {min(depths)} to {max(depths)} levels deep")
            if sink_totals.get("other"):
                problems.append(f"{level} {clock}: {sink_totals['other']} pins on the tree are neither tree "
                                "cells nor sinks")

            # ARRIVALS AND SKEW
            print(f"{'corner':<6} {'sinks':<44} {'min ps':>7} {'max ps':>7}")
            for corner in CORNERS:
                figures = sessions[corner].get(clock)
                if figures is None or "latency" not in figures or "skew" not in figures:
                    problems.append(f"{level} {corner}: no latency report of {clock}")
                    continue
                groups = {}
                for kind, master, low, high in figures["arrivals"]:
                    if kind == "diode":
                        continue
                    name = f"{kind} pins ({master})" if kind == "macro" else "register pins"
                    previous = groups.get(name, (low, high))
                    groups[name] = (min(previous[0], low), max(previous[1], high))
                for name, (low, high) in sorted(groups.items()):
                    print(f"{corner:<6} {name:<44} {ps(low):>7} {ps(high):>7}")
                low, high = figures["latency"]
                print(f"{corner:<6} {'latency with macros internal delay, skew ' + ps(figures['skew']):<44} "
                      f"{ps(low):>7} {ps(high):>7}")
            print()

    for problem in problems:
        print(f"TREE FAIL {problem}")
    if problems:
        return 1
    print("TREE REPORT: both levels' trees read at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
