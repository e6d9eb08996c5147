#!/usr/bin/env python3
"""Usage: clock_skew.py LOG... (the flat timing sessions' logs)"""
import os
import re
import sys

# The block plan sets no limit on insertion delay or skew, so only a missing log, clock, group
# or figure fails.
GROUPS = ["top", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "all"]
# Clock and the groups that must hold registers of it.
CLOCKS = {"core_clk": GROUPS, "ring_clk": ["top", "all"]}
NUMBER = r"(-?[0-9]+\.[0-9]+)"


def main():
    if len(sys.argv) < 2:
        print("SKEW FAIL no log given")
        return 1
    problems = []
    print(f"{'session':<12} {'clock':<9} {'registers':<8} {'count':>6} {'min ns':>8} {'max ns':>8} "
          f"{'mean ns':>8} {'skew ns':>8}")
    for log in sys.argv[1:]:
        session = os.path.splitext(os.path.basename(log))[0]
        if not os.path.isfile(log):
            problems.append(f"{log} not found")
            continue
        with open(log) as f:
            lines = [l for l in f if l.startswith("LATENCY ") or l.startswith("CLOCKS ")]
        figures = {}
        for line in lines:
            if line.startswith("CLOCKS "):
                session += f" ({line.split()[1]})" if line.split()[1] == "ideal" else ""
                continue
            match = re.match(rf"LATENCY (\S+) (\S+) ([0-9]+)(?: {NUMBER} {NUMBER} {NUMBER} {NUMBER})?$", line.strip())
            if not match or (match.group(3) != "0" and match.group(4) is None):
                problems.append(f"{log}: unparsed line '{line.strip()}'")
                continue
            clock, group, count = match.group(1), match.group(2), int(match.group(3))
            figures[(clock, group)] = (count, *[float(v) for v in match.groups()[3:] if v is not None])
        for clock, groups in CLOCKS.items():
            for group in groups:
                figure = figures.get((clock, group))
                if figure is None or figure[0] == 0:
                    problems.append(f"{log}: no {clock} registers in {group}")
                    continue
                count, low, high, mean, skew = figure
                print(f"{session:<12} {clock:<9} {group:<8} {count:>6} {low:>8.3f} {high:>8.3f} {mean:>8.3f} {skew:>8.3f}")
    for problem in problems:
        print(f"SKEW FAIL {problem}")
    if problems:
        return 1
    print(f"SKEW PASS: every clock reaches its registers at every level in {len(sys.argv) - 1} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
