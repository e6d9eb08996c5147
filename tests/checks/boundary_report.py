#!/usr/bin/env python3
"""Usage: boundary_report.py FLAT_DIR HOPS_LOG

FLAT_DIR holds the flat sessions' logs (MODE_CORNER.log), HOPS_LOG the output of boundary_hops.py."""
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
NAMES = {"bc": "broadcast", "pdp": "profile", "st": "status", "cfg": "configuration", "scan": "scan",
         "test": "test", "core": "reset"}
NUMBER = r"(-?[0-9]+\.[0-9]+)"


def class_name(key):
    prefix, direction = key.split("/")
    return f"{NAMES.get(prefix, prefix)} {'in' if direction == 'input' else 'out'}"


def read_slacks(path, problems):
    """{(class, kind): [(slack or None, lane), ...]} from a flat session's BOUNDARY lines."""
    slacks = {}
    if not os.path.isfile(path):
        problems.append(f"{path} not found")
        return slacks
    with open(path) as log:
        for line in log:
            if not line.startswith("BOUNDARY "):
                continue
            line = line.strip()
            match = re.match(rf"BOUNDARY (\S+) (\S+/\S+) (setup|hold) ([0-9]+) (?:(unconstrained)|{NUMBER} \S+ \S+)$", line)
            if not match:
                problems.append(f"{path}: unparsed line '{line}'")
                continue
            lane, key, kind = match.group(1), match.group(2), match.group(3)
            slack = None if match.group(5) else float(match.group(6))
            slacks.setdefault((key, kind), []).append((slack, lane))
    if not slacks:
        problems.append(f"{path}: no BOUNDARY lines")
    return slacks


def read_hops(path, problems):
    """{class: [(lane, port, end, kind, buffers, distance, wire), ...]} from boundary_hops.py."""
    hops = {}
    done = False
    if not os.path.isfile(path):
        problems.append(f"{path} not found")
        return hops
    with open(path) as log:
        for line in log:
            line = line.strip()
            if line.startswith("HOPS DONE"):
                done = True
            if line.startswith("HOPS FAIL"):
                problems.append(f"{path}: {line}")
            if not line.startswith("HOP "):
                continue
            match = re.match(rf"HOP (\S+) (\S+) (input|output) (\S+) (\S+) ([0-9]+) {NUMBER} {NUMBER}$", line)
            if not match:
                problems.append(f"{path}: unparsed line '{line}'")
                continue
            lane, port, direction, end, kind = match.groups()[:5]
            key = f"{port.split('_')[0]}/{direction}"
            hops.setdefault(key, []).append((lane, port, end, kind, int(match.group(6)),
                                             float(match.group(7)), float(match.group(8))))
    if not done:
        problems.append(f"{path}: the trace did not finish")
    return hops


def worst(entries):
    """Least slack and its lane, None when no lane has a constrained path."""
    constrained = [entry for entry in entries if entry[0] is not None]
    return min(constrained) if constrained else None


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        print("BOUNDARY FAIL wrong arguments")
        return 1
    flat_dir, hops_log = sys.argv[1:]
    problems = []
    slacks = {(mode, corner): read_slacks(os.path.join(flat_dir, f"{mode}_{corner}.log"), problems)
              for mode in MODES for corner in CORNERS}
    hops = read_hops(hops_log, problems)
    keys = sorted(set(hops) | {key for session in slacks.values() for key, _ in session})

    for mode in MODES:
        print(f"Lane boundary in {mode}: worst slack through the lanes' pins in ns (lane), and the "
              "farthest end of each pin's connection in the top")
        print(f"{'class':<17} {'pins':>4} {'ends':<24} {'setup slow':>11} {'setup fast':>11} "
              f"{'hold slow':>11} {'hold fast':>11} {'distance um':>13} {'wire um':>13}")
        for key in keys:
            cells = []
            for kind in ("setup", "hold"):
                for corner in CORNERS:
                    entries = slacks[(mode, corner)].get((key, kind))
                    if entries is None or sorted(lane for _, lane in entries) != LANES:
                        problems.append(f"{mode} {corner}: no {kind} figure of every lane for {key}")
                        cells.append("missing")
                        continue
                    figure = worst(entries)
                    cells.append("-" if figure is None else f"{figure[0]:.3f} ({figure[1][-1]})")
            ends = hops.get(key, [])
            if not ends:
                problems.append(f"no traced connection for {key}")
                continue
            pins = len({(lane, port) for lane, port, *_ in ends if lane == LANES[0]})
            kinds = "/".join(sorted({kind for *_, kind, _, _, _ in ends}))
            # Each pin's farthest register, or its farthest end where it reaches no register
            farthest = {}
            for lane, port, _, kind, _, distance, wire in ends:
                if kind == "unloaded":
                    continue
                rank = (kind == "register", distance, wire)
                if (lane, port) not in farthest or rank > farthest[(lane, port)]:
                    farthest[(lane, port)] = rank
            distances = [rank[1] for rank in farthest.values()] or [0.0]
            wires = [rank[2] for rank in farthest.values()] or [0.0]
            print(f"{class_name(key):<17} {pins:>4} {kinds:<24} {cells[0]:>11} {cells[1]:>11} {cells[2]:>11} "
                  f"{cells[3]:>11} {min(distances):>6.0f}-{max(distances):<6.0f} {min(wires):>6.0f}-{max(wires):<6.0f}")
        print()

    print("Pins: per lane. Ends: what the connections reach in the top through buffers. Distance and wire:")
    print("least and greatest over the class's pins in all lanes of the Manhattan distance and the routed")
    print("length of the nets from the lane pin to its farthest register (to its farthest end where it")
    print("reaches no register), leaving out outputs that the top does not load. A dash: no constrained path.")
    for problem in problems:
        print(f"BOUNDARY FAIL {problem}")
    if problems:
        return 1
    print(f"BOUNDARY REPORT: {len(keys)} port classes of {len(LANES)} lanes in {len(slacks)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
