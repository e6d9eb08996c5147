#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, read from its DEF and the flow's settings.

Usage: check_floorplan.py LEVEL DEF [--lane-lef LEF]
LEVEL is prach_lane or shorebird_prach. Prints one PASS or FAIL line a check and exits 1 on a
failure, or when a file or a line of the DEF can't be read.
"""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# Block plan, sections Floorplan, Area and utilization, Power grid, and Modes and scan.
UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 2.0           # percentage points, on the routed layout
KEEP_OUT = 5.0                        # um around every macro
PIN_CHANNEL = 60.0                    # um at least between the pin edges of a lane's SRAM pair
LANE_PIN_REACH = 400.0                # lane pins within this of the die-centre corner
SCAN_CHAINS = 8
SIGNAL_LAYERS = {"prach_lane": ("Metal1", "Metal5"), "shorebird_prach": ("Metal1", "TopMetal1")}
LANE_PLACES = {"u_lane0": ("north", "west", "N"), "u_lane1": ("north", "east", "FN"),
               "u_lane2": ("south", "west", "FS"), "u_lane3": ("south", "east", "S")}
TOP_PIN_SIDES = [
    (r"spec_", "west"),
    (r"rpt_", "east"),
    (r"(ring_|core_clk$|core_rst_n$|scan_en$|test_mode$|scan_in|scan_out)", "north"),
]
UNROTATED = {"N", "S", "FN", "FS"}
EPSILON = 0.005


class Failure(Exception):
    pass


results = []
# A failed check whose key stands in the pending list is a listed miss: it is printed as MISS
# with the key and does not fail the run.
LISTED = {("shorebird_prach", "utilization"): "spine_utilization",
          ("prach_lane", "pin sides"): "lane_pin_reach"}
pending_keys = set()
level_name = ""


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def check(name, passed, detail):
    key = LISTED.get((level_name, name))
    if not passed and key in pending_keys:
        print(f"MISS {name}: {detail} (listed miss, {key} in the pending list)")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def unescape(name):
    return name.replace("\\", "")


# FLOW SETTINGS
def flow_settings(level, lane_lef):
    script = f"""
set flow_root {{{ROOT}}}
set flow_results {{{ROOT}/build/{level}}}
set ::env(FLOW_LANE_VIEWS) {{{os.path.dirname(os.path.abspath(lane_lef))}}}
source $flow_root/flow/lib/kit.tcl
source $flow_root/flow/{level}/setup.tcl
puts "signal_layers $block_signal_layers"
puts "lefs [concat [kit_lef_files] $block_extra_lefs]"
puts "core_margin [expr {{[info exists block_core_margin] ? $block_core_margin : 0}}]"
"""
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise Failure(f"flow settings of {level} not read: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value.split()
    return settings


# LEF
def read_lef(path, macros, layers):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    macro = None
    pin = None
    layer = None
    properties = False
    with open(path) as f:
        for line in f:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
                continue
            if properties:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and macro is None and words[1] == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                macro = {"name": words[1], "site": True, "pins": {}}
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
                pin = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(w) for w in words[1:] if re.match(r"^-?[0-9.]+$", w)]
                pin["rects"].append(tuple(numbers[-4:]))
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in macro["pins"]:
                pin = None


# DEF
def def_sections(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    with open(path) as f:
        text = f.read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise Failure(f"no {name} section in {path}")
        sections[name] = [s.strip() for s in match.group(1).split(";") if s.strip()]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"no UNITS or rectangular DIEAREA in {path}")
    scale = float(units.group(1))
    sections["die"] = tuple(int(v) / scale for v in die.groups())
    sections["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, _, nx, ny, sx, sy = row.groups()
        sections["rows"].append((site, int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale))
    sections["scale"] = scale
    return sections


def parse_components(entries, scale):
    components = {}
    for entry in entries:
        match = re.match(r"- (\S+) (\S+)(.*)$", entry, re.S)
        if not match:
            raise Failure(f"unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise Failure(f"component {unescape(name)} is not placed")
        components[name] = {"master": master, "x": int(place.group(2)) / scale,
                            "y": int(place.group(3)) / scale, "orient": place.group(4)}
    return components


def parse_pins(entries, scale):
    pins = {}
    for entry in entries:
        name = entry.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            raise Failure(f"pin {name} has no placed shape")
        if place.group(4) != "N":
            raise Failure(f"pin {name} in orientation {place.group(4)} is not read")
        x, y = int(place.group(2)), int(place.group(3))
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        pins[name] = {"layer": layer.group(1),
                      "box": ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)}
    return pins


def parse_nets(entries):
    nets = {}
    wire_layers = set()
    for entry in entries:
        name = entry.split()[1]
        terms = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[name] = terms
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            wire_layers.add(layer)
    return nets, wire_layers


# GEOMETRY
def placed_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union_area(boxes):
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


# Which edge of the macro, in its own frame, holds every signal pin.
def pin_edge(macro):
    width, height = macro["size"]
    rects = [r for p in macro["pins"].values() if p["use"] not in ("POWER", "GROUND") for r in p["rects"]]
    if not rects:
        raise Failure(f"{macro['name']} has no signal pin shapes")
    reach = {"bottom": max(r[3] for r in rects), "top": height - min(r[1] for r in rects),
             "left": max(r[2] for r in rects), "right": width - min(r[0] for r in rects)}
    edge = min(reach, key=reach.get)
    if reach[edge] > 10.0:
        raise Failure(f"{macro['name']} has signal pins on more than one edge")
    return edge


def oriented_edge(edge, orient):
    flip_y = {"bottom": "top", "top": "bottom"}
    flip_x = {"left": "right", "right": "left"}
    if orient in ("S", "FS"):
        edge = flip_y.get(edge, edge)
    if orient in ("S", "FN"):
        edge = flip_x.get(edge, edge)
    return edge


def pin_side(box, die):
    sides = []
    if abs(box[0] - die[0]) < EPSILON:
        sides.append("west")
    if abs(box[2] - die[2]) < EPSILON:
        sides.append("east")
    if abs(box[1] - die[1]) < EPSILON:
        sides.append("south")
    if abs(box[3] - die[3]) < EPSILON:
        sides.append("north")
    return sides


# SCAN
def sync_instances():
    names = set()
    for file in os.listdir(os.path.join(ROOT, "rtl")):
        if file.endswith(".sv"):
            with open(os.path.join(ROOT, "rtl", file)) as f:
                text = f.read()
            for module, instance in re.findall(r"^\s*(sync_2ff|reset_sync)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M):
                names.add((module, instance))
    if not names:
        raise Failure("no sync_2ff or reset_sync instance found in rtl/")
    return names


def is_sync_first_stage(name, syncs):
    parts = unescape(name).split("$")[0].split(".")
    if len(parts) < 2:
        return False
    parent = re.sub(r"\[\d+\]$", "", parts[-2])
    return ((("sync_2ff", parent) in syncs and parts[-1] == "meta")
            or (("reset_sync", parent) in syncs and parts[-1] == "stage1"))


def trace_chains(level, components, macros, nets, pin_names):
    loads = {}
    drives = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            else:
                drives[(inst, pin)] = net
                loads.setdefault(net, []).append((inst, pin))

    def kind(inst):
        master = components[inst]["master"]
        if master.startswith("sg13g2_sdf"):
            return "flop"
        if master.startswith("sg13g2_dfrbp"):
            return "plain"
        if master.startswith("sg13g2_dllr") and unescape(inst).startswith("scan_lockup"):
            return "lockup"
        if re.match(r"sg13g2_(buf|inv|dlygate|dlyb)", master):
            return "through"
        if master == "prach_lane":
            return "lane"
        # The top's ECO gates each lane scan input with scan enable on pin B.
        if master.startswith("sg13g2_and2") and re.search(r"_scan_in_gate_\d+$", unescape(inst)):
            return "gate"
        return "other"

    def through_output(inst):
        master = macros.get(components[inst]["master"])
        outputs = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"] if master else []
        return drives.get((inst, outputs[0])) if len(outputs) == 1 else None

    # The chain elements that a net reaches, through buffers, inverters and, on their data
    # input, the gates in front of the lanes' scan inputs. A plain flop is reached on D, as a
    # tap of a shift-register segment.
    def next_elements(net, current):
        found = []
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                what = kind(inst)
                if what == "flop" and pin == "SCD" and inst != current:
                    found.append(("flop", inst))
                elif what == "plain" and pin == "D" and inst != current:
                    found.append(("flop", inst))
                elif what == "lockup" and pin == "D":
                    found.append(("lockup", inst))
                elif what == "lane" and pin.startswith("scan_in"):
                    found.append(("lane", (inst, pin)))
                elif what == "through" or (what == "gate" and pin == "A"):
                    stack.append(through_output(inst))
        return found

    chains = []
    visited = set()
    problems = []
    inputs = sorted((p for p in pin_names if re.match(r"scan_in\[\d+\]$", p)), key=lambda p: int(p[8:-1]))
    for port in inputs:
        index = int(port[8:-1])
        net = next((n for n, terms in nets.items() if ("PIN", port) in terms), None)
        chain = {"index": index, "flops": 0, "lanes": [], "segment_ends": [], "end": None}
        current = None
        last_flop = None
        for _ in range(len(components) + 10):
            elements = next_elements(net, current)
            if len(elements) != 1:
                problems.append(f"chain {index} after {unescape(current or port)} reaches {len(elements)} scan inputs")
                break
            what, element = elements[0]
            if what == "port":
                chain["end"] = element
                chain["segment_ends"].append(last_flop)
                break
            if what == "flop":
                if element in visited:
                    problems.append(f"chain {index} reaches {unescape(element)} twice")
                    break
                visited.add(element)
                chain["flops"] += 1
                last_flop = element
                current = element
                net = drives.get((element, "Q"))
            elif what == "lockup":
                chain["segment_ends"].append(last_flop)
                current = element
                net = drives.get((element, "Q"))
            else:
                lane, pin = element
                chain["segment_ends"].append(last_flop)
                chain["lanes"].append((lane, pin))
                current = lane
                net = drives.get((lane, pin.replace("scan_in", "scan_out")))
                last_flop = None
        chains.append(chain)
    flops = [name for name in components if kind(name) in ("flop", "plain")]
    return chains, problems, flops, visited


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SIGNAL_LAYERS))
    parser.add_argument("def_file")
    parser.add_argument("--lane-lef", default=os.path.join(ROOT, "build/prach_lane/views/prach_lane.lef"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff/pending"))
    args = parser.parse_args()
    level = args.level
    global level_name, pending_keys
    level_name = level
    pending_keys = read_pending(args.pending)

    settings = flow_settings(level, args.lane_lef)
    macros = {}
    layers = []
    for lef in settings["lefs"]:
        read_lef(lef, macros, layers)
    sections = def_sections(args.def_file)
    components = parse_components(sections["COMPONENTS"], sections["scale"])
    pins = parse_pins(sections["PINS"], sections["scale"])
    nets, wire_layers = parse_nets(sections["NETS"])
    die = sections["die"]
    print(f"{level}: {args.def_file}, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
          f"{len(components)} instances, {len(pins)} signal pins")
    missing = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    if missing:
        raise Failure(f"no LEF for {', '.join(missing)}")

    blocks = {n: c for n, c in components.items() if macros[c["master"]]["class"].startswith("BLOCK")}
    srams = {n: c for n, c in blocks.items() if c["master"].startswith("RM_IHPSG13")}
    lanes = {n: c for n, c in blocks.items() if c["master"] == "prach_lane"}
    block_boxes = {n: placed_box(c, macros[c["master"]]) for n, c in blocks.items()}

    # UTILIZATION
    cells = 0.0
    cell_boxes = []
    for name, component in components.items():
        macro = macros[component["master"]]
        if not macro["class"].startswith("CORE"):
            continue
        cell_boxes.append((name, placed_box(component, macro)))
        if "SPACER" in macro["class"] or "WELLTAP" in macro["class"]:
            continue
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        cells += macro["size"][0] * macro["size"][1]
    sites = {n: m["size"] for n, m in macros.items() if m.get("site")}
    rows = []
    for site, x, y, nx, ny, sx, sy in sections["rows"]:
        if site not in sites:
            raise Failure(f"no LEF for site {site}")
        width, height = sites[site]
        rows.append((x, y, x + max(nx - 1, 0) * sx + width, y + max(ny - 1, 0) * sy + height))
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
    if row_area <= 0:
        raise Failure("no rows")
    margin = float(settings["core_margin"][0])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    outside = union_area([clip(grow(b, KEEP_OUT), core) for b in block_boxes.values()])
    geometric = (core[2] - core[0]) * (core[3] - core[1]) - outside
    utilization = 100.0 * cells / row_area
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% ({cells:.0f} um2 of cells over {row_area:.0f} um2 of rows), target "
          f"{UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}; core less macros and keep-out is {geometric:.0f} um2 "
          f"({100.0 * cells / geometric:.1f}%)")

    # KEEP-OUTS
    intruders = []
    for name, box in block_boxes.items():
        zone = grow(box, KEEP_OUT - EPSILON)
        intruders += [f"row at ({r[0]:.2f}, {r[1]:.2f}) near {unescape(name)}" for r in rows if overlap(r, zone)]
        intruders += [f"{unescape(c)} near {unescape(name)}" for c, b in cell_boxes if overlap(b, zone)]
    check("keep-outs", not intruders and len(block_boxes) > 0,
          f"{len(block_boxes)} macros keep {KEEP_OUT:.0f} um free of rows and cells"
          if not intruders else f"{len(intruders)} intrusions, first: {intruders[0]}")

    # SRAM ORIENTATION
    edges = {}
    for name, component in srams.items():
        edges[name] = oriented_edge(pin_edge(macros[component["master"]]), component["orient"])
    rotated = [f"{unescape(n)} {c['orient']}" for n, c in srams.items() if c["orient"] not in UNROTATED]
    check("sram orientation", not rotated and len(srams) == (6 if level == "prach_lane" else 4),
          f"{len(srams)} SRAMs, none rotated" if not rotated else f"rotated: {', '.join(rotated)}")
    if level == "prach_lane":
        problems = []
        channels = []
        for name, box in ((n, block_boxes[n]) for n in srams):
            edge = edges[name]
            if srams[name]["orient"] not in UNROTATED:
                problems.append(f"{unescape(name)} rotated")
                continue
            if edge not in ("top", "bottom"):
                problems.append(f"{unescape(name)} pins face {edge}")
                continue
            across = [(o, block_boxes[o]) for o in srams if o != name
                      and block_boxes[o][0] < box[2] and box[0] < block_boxes[o][2]
                      and (block_boxes[o][1] >= box[3] if edge == "top" else block_boxes[o][3] <= box[1])]
            if not across:
                problems.append(f"{unescape(name)} pins face no SRAM")
                continue
            other, other_box = min(across, key=lambda item: abs(item[1][1] - box[3]) if edge == "top"
                                   else abs(box[1] - item[1][3]))
            gap = other_box[1] - box[3] if edge == "top" else box[1] - other_box[3]
            expected = "bottom" if edge == "top" else "top"
            if edges[other] != expected:
                problems.append(f"{unescape(name)} faces the back of {unescape(other)}")
            elif gap < PIN_CHANNEL - EPSILON:
                problems.append(f"pin channel of {gap:.2f} um at {unescape(name)}")
            channels.append(gap)
        check("sram pairs", not problems and len(channels) == 6,
              f"three pairs face each other across {min(channels):.2f} to {max(channels):.2f} um"
              if not problems and channels else "; ".join(problems[:4]) or "no pairs")
    else:
        spine_low = max(block_boxes[n][3] for n in lanes if LANE_PLACES.get(unescape(n), ("",))[0] == "south")
        spine_high = min(block_boxes[n][1] for n in lanes if LANE_PLACES.get(unescape(n), ("",))[0] == "north")
        middle = (spine_low + spine_high) / 2
        problems = []
        for name in srams:
            box = block_boxes[name]
            if box[1] < spine_low - EPSILON or box[3] > spine_high + EPSILON:
                problems.append(f"{unescape(name)} outside the spine")
            inward = "bottom" if (box[1] + box[3]) / 2 > middle else "top"
            if edges[name] != inward:
                problems.append(f"{unescape(name)} pins face {edges[name]}, away from the spine's logic")
        check("sram pins", not problems, "the buffer SRAMs' pins face the spine's logic" if not problems
              else "; ".join(problems[:4]))
        wrong = []
        for name, (row, column, orient) in LANE_PLACES.items():
            escaped = next((n for n in lanes if unescape(n) == name), None)
            if escaped is None:
                wrong.append(f"{name} missing")
                continue
            box = block_boxes[escaped]
            actual_row = "north" if (box[1] + box[3]) / 2 > (die[1] + die[3]) / 2 else "south"
            actual_column = "east" if (box[0] + box[2]) / 2 > (die[0] + die[2]) / 2 else "west"
            if (actual_row, actual_column, lanes[escaped]["orient"]) != (row, column, orient):
                wrong.append(f"{name} {actual_row}-{actual_column} {lanes[escaped]['orient']}")
        check("lane places", not wrong and len(lanes) == 4, "lanes 0 to 3 at NW R0, NE MY, SW MX, SE R180"
              if not wrong else "; ".join(wrong))

    # PIN SIDES
    problems = []
    if level == "prach_lane":
        for name, pin in pins.items():
            if pin_side(pin["box"], die) != ["south"]:
                problems.append(f"{name} on {pin_side(pin['box'], die) or 'no edge'}")
            elif pin["box"][0] < die[2] - LANE_PIN_REACH - EPSILON:
                problems.append(f"{name} {die[2] - pin['box'][0]:.0f} um from the corner")
        detail = f"{len(pins)} pins on the spine (south) edge within {LANE_PIN_REACH:.0f} um of the die-centre corner"
    else:
        west_lane = next(block_boxes[n] for n in lanes if unescape(n) == "u_lane0")
        east_lane = next(block_boxes[n] for n in lanes if unescape(n) == "u_lane1")
        for name, pin in pins.items():
            side = next((s for pattern, s in TOP_PIN_SIDES if re.match(pattern, name)), None)
            box = pin["box"]
            if side is None:
                problems.append(f"{name} has no side in the plan")
            elif pin_side(box, die) != [side]:
                problems.append(f"{name} on {pin_side(box, die) or 'no edge'}, not {side}")
            elif side in ("west", "east") and (box[1] < spine_low or box[3] > spine_high):
                problems.append(f"{name} beside a lane, not the spine")
            elif side == "north" and (box[0] < west_lane[2] or box[2] > east_lane[0]):
                problems.append(f"{name} outside the channel")
        detail = (f"{len(pins)} pins: spectrum west and reports east at the spine, ring, clock, reset and test "
                  "north at the channel")
    check("pin sides", not problems and pins, detail if not problems else f"{len(problems)} misplaced, "
          + "; ".join(problems[:4]))

    # ROUTING LAYERS
    lowest, highest = SIGNAL_LAYERS[level]
    allowed = layers[layers.index(lowest):layers.index(highest) + 1]
    setting = settings["signal_layers"]
    texts = []
    for folder, _, files in os.walk(os.path.join(ROOT, "flow")):
        for file in files:
            if file.endswith(".tcl"):
                with open(os.path.join(folder, file)) as f:
                    texts += [(file, line.strip()) for line in f if re.match(r"\s*set_routing_layers", line)]
    other = [f"{file}: {line}" for file, line in texts if "$block_signal_layers" not in line]
    bad_pins = sorted({p["layer"] for p in pins.values()} - set(allowed))
    bad_wires = sorted(wire_layers - set(allowed))
    check("routing layers", setting == [f"{lowest}-{highest}"] and texts and not other and not bad_pins and not bad_wires,
          f"setting {' '.join(setting)} (plan {lowest}-{highest}), {len(texts)} set_routing_layers commands take it"
          + (f"; other: {other[0]}" if other else "") + (f", pins on {', '.join(bad_pins)}" if bad_pins else "")
          + (f", wires on {', '.join(bad_wires)}" if bad_wires else ""))

    # SCAN CHAINS
    chains, problems, flops, on_chains = trace_chains(level, components, macros, nets, pins)
    for chain in chains:
        if chain["end"] != f"scan_out[{chain['index']}]":
            problems.append(f"chain {chain['index']} ends at {chain['end']}")
        if level == "shorebird_prach":
            order = [(unescape(lane), pin) for lane, pin in chain["lanes"]]
            expected = [(f"u_lane{k}", f"scan_in[{chain['index']}]") for k in range(4)]
            if order != expected:
                problems.append(f"chain {chain['index']} passes {order}")
    # A plain flop passes only as a segment tap, on a chain.
    unchained = [f for f in flops if f not in on_chains]
    taps = [f for f in flops if components[f]["master"].startswith("sg13g2_dfrbp") and f in on_chains]
    plain = [n for n, c in components.items() if re.match(r"sg13g2_(dfrbp|dfrbpq|sdfbbp|dllr)", c["master"])
             and not unescape(n).startswith("scan_lockup") and n not in on_chains]
    lengths = [c["flops"] for c in chains]
    check("scan chains", len(chains) == SCAN_CHAINS and not problems and not unchained and not plain,
          f"{len(chains)} chains of {', '.join(map(str, lengths))} flops, {len(flops)} flops of which {len(taps)} "
          f"plain segment taps, {len(unchained)} off the chains, {len(plain)} flops without scan"
          + (f"; {'; '.join(problems[:3])}" if problems else ""))

    syncs = sync_instances()
    firsts = [n for n in flops if is_sync_first_stage(n, syncs)]
    ends = [unescape(end) for chain in chains for end in chain["segment_ends"] if end and end in firsts]
    check("chain ends", firsts and not ends,
          f"no chain segment ends on one of the {len(firsts)} synchronizer first stages" if not ends
          else f"ends on {', '.join(ends)}" if firsts else "no synchronizer first stage found")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)
