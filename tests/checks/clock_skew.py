#!/usr/bin/env python3
"""Usage: clock_skew.py FLAT_DIR VIEWS_DIR

FLAT_DIR holds the flat sessions' logs (MODE_CORNER.log) and the lane's own (lane_MODE_CORNER.log),
VIEWS_DIR the lane's timing views (prach_lane_CORNER.lib)."""
import bisect
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
# Clock and the groups that must hold registers of it, in the flat sessions and the lane's own.
FLAT_CLOCKS = {"core_clk": ["top"] + LANES + ["all"], "ring_clk": ["top", "all"]}
LANE_CLOCKS = {"core_clk": ["lane"]}
NUMBER = r"(-?[0-9]+\.[0-9]+)"


class Unreadable(Exception):
    pass


def read_log(path, problems):
    """LATENCY and ENTRY figures of one session's log, in ns."""
    latency, entry = {}, {}
    if not os.path.isfile(path):
        problems.append(f"{path} not found")
        return latency, entry, None
    clocks = None
    with open(path) as log:
        for line in log:
            line = line.strip()
            if line.startswith("CLOCKS "):
                clocks = line.split()[1]
            elif line.startswith("LATENCY "):
                match = re.match(rf"LATENCY (\S+) (\S+) ([0-9]+)(?: {NUMBER} {NUMBER} {NUMBER} {NUMBER})?$", line)
                if not match or (match.group(3) != "0" and match.group(4) is None):
                    problems.append(f"{path}: unparsed line '{line}'")
                    continue
                count = int(match.group(3))
                if count:
                    latency[(match.group(1), match.group(2))] = (count, *[float(v) for v in match.groups()[3:]])
            elif line.startswith("ENTRY "):
                match = re.match(rf"ENTRY (\S+) (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER}$", line)
                if not match:
                    problems.append(f"{path}: unparsed line '{line}'")
                    continue
                entry.setdefault((match.group(1), match.group(2)), []).append(
                    (match.group(3), *[float(v) for v in match.groups()[3:]]))
    if clocks is None:
        problems.append(f"{path}: no CLOCKS line")
    return latency, entry, clocks


def read_view_insertion(path, pin="core_clk"):
    """Rising insertion tables of the clock pin in a Liberty view: {'min'|'max': (slews, delays)}."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    with open(path) as lib:
        text = lib.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(v) for v in index.group(1).split(",")]
    start = re.search(rf'pin\s*\(\s*"?{pin}"?\s*\)\s*\{{', text)
    if not start:
        raise Unreadable(f"{path}: no pin {pin}")
    body = group_body(text, start.end())
    tables = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        group = group_body(body, timing.end())
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", group)
        if not kind:
            continue
        rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{", group)
        if not rise:
            raise Unreadable(f"{path}: {kind.group(1)}_clock_tree_path of {pin} has no cell_rise table")
        table = group_body(group, rise.end())
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', table)
        values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', table)
        slews = [float(v) for v in index.group(1).split(",")] if index else templates.get(rise.group(1))
        delays = [float(v) for v in values.group(1).split(",")] if values else None
        if slews is None or delays is None or len(slews) != len(delays):
            raise Unreadable(f"{path}: cannot read the {kind.group(1)}_clock_tree_path table of {pin}")
        tables[kind.group(1)] = (slews, delays)
    for kind in ("min", "max"):
        if kind not in tables:
            raise Unreadable(f"{path}: no {kind}_clock_tree_path on {pin}")
    return tables


def group_body(text, position):
    """The text of a Liberty group from just after its opening brace to its closing one."""
    depth, end = 1, position
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        raise Unreadable("unterminated Liberty group")
    return text[position:end - 1]


def lookup(table, slew):
    slews, delays = table
    if len(slews) == 1:
        return delays[0]
    upper = min(max(bisect.bisect_left(slews, slew), 1), len(slews) - 1)
    x0, x1, y0, y1 = slews[upper - 1], slews[upper], delays[upper - 1], delays[upper]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def ps(value):
    return f"{value * 1000:.0f}"


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        print("SKEW FAIL wrong arguments")
        return 1
    flat_dir, views_dir = sys.argv[1], sys.argv[2]
    problems = []

    # INSERTION DELAY
    print("Clock insertion delay: late rising arrival at the registers' clock pins, in ps")
    print(f"{'clock':<9} {'level':<9} {'registers':<9} {'mode':<6} {'corner':<6} {'count':>6} "
          f"{'min':>6} {'max':>6} {'skew':>6}")
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            flat = read_log(os.path.join(flat_dir, f"{mode}_{corner}.log"), problems)
            alone = read_log(os.path.join(flat_dir, f"lane_{mode}_{corner}.log"), problems)
            sessions[(mode, corner)] = (flat, alone)
    rows = []
    for clock in ["core_clk", "ring_clk"]:
        for level, index, wanted in [("lane", 1, LANE_CLOCKS), ("top flat", 0, FLAT_CLOCKS)]:
            for group in wanted.get(clock, []):
                for mode in MODES:
                    for corner in CORNERS:
                        latency, _, clocks = sessions[(mode, corner)][index]
                        figure = latency.get((clock, group))
                        if figure is None:
                            problems.append(f"{level} {mode} {corner}: no {clock} registers in {group}")
                            continue
                        count, low, high, _, skew = figure
                        label = f"{level} (ideal)" if clocks == "ideal" else level
                        rows.append((clock, label, group, mode, corner, count, low, high, skew))
    for clock, level, group, mode, corner, count, low, high, skew in rows:
        print(f"{clock:<9} {level:<9} {group:<9} {mode:<6} {corner:<6} {count:>6} {ps(low):>6} {ps(high):>6} "
              f"{ps(skew):>6}")

    # LANE CLOCK PIN
    # The arrival at a lane's pin is the flat arrival at the lane's first clock cell less the
    # lane's own delay from its pin to that cell.
    print()
    print("Lane clock pin, core_clk, in ps: arrival at the pin in the top, the view's insertion at the")
    print("pin's slew, the lane's own insertion, and the registers that the top's tree balances against")
    print(f"{'mode':<6} {'corner':<6} {'lane':<8} {'pin':>5} {'slew':>5} {'view':>11} {'own':>11} "
          f"{'pin+view':>11} {'pin+own':>11} {'lane flat':>11} {'top flat':>11} {'offset':>6}")
    views = {}
    for corner in CORNERS:
        try:
            views[corner] = read_view_insertion(os.path.join(views_dir, f"prach_lane_{corner}.lib"))
        except Unreadable as error:
            problems.append(str(error))
    for mode in MODES:
        for corner in CORNERS:
            (flat_latency, flat_entry, _), (lane_latency, lane_entry, _) = sessions[(mode, corner)]
            own = lane_latency.get(("core_clk", "lane"))
            alone = lane_entry.get(("core_clk", "lane"))
            top = flat_latency.get(("core_clk", "top"))
            if own is None or top is None or not alone or corner not in views:
                problems.append(f"{mode} {corner}: lane clock pin figures missing")
                continue
            entry_delay = {name: late for name, late, _, _ in alone}
            for lane in LANES:
                entries = flat_entry.get(("core_clk", lane))
                registers = flat_latency.get(("core_clk", lane))
                if not entries or registers is None:
                    problems.append(f"{mode} {corner}: no clock entry or registers of {lane}")
                    continue
                name, late, _, slew = entries[0]
                inner = name.split("/", 1)[1]
                if inner not in entry_delay:
                    problems.append(f"{mode} {corner}: {lane}'s entry {inner} not in the lane's own log")
                    continue
                pin = late - entry_delay[inner]
                view_min, view_max = (lookup(views[corner][kind], slew) for kind in ("min", "max"))
                # offset: where the lane's latest register stands against the top's latest
                offset = pin + own[2] - top[2]
                print(f"{mode:<6} {corner:<6} {lane:<8} {ps(pin):>5} {ps(slew):>5} "
                      f"{ps(view_min) + '-' + ps(view_max):>11} {ps(own[1]) + '-' + ps(own[2]):>11} "
                      f"{ps(pin + view_min) + '-' + ps(pin + view_max):>11} "
                      f"{ps(pin + own[1]) + '-' + ps(pin + own[2]):>11} "
                      f"{ps(registers[1]) + '-' + ps(registers[2]):>11} {ps(top[1]) + '-' + ps(top[2]):>11} "
                      f"{ps(offset):>6}")

    for problem in problems:
        print(f"SKEW FAIL {problem}")
    if problems:
        return 1
    print(f"SKEW PASS: every clock reaches its registers at every level in {len(sessions) * 2} sessions, "
          "and every lane pin's figures were read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
