#!/usr/bin/env python3
"""Usage: scan_lengths.py LEVEL DEF [--lane-def DEF] [--lane-lef LEF] (prints +lengthN=... plusargs, and fails when a flop is not on a chain)"""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan  # noqa: E402

CHAINS = 8
FLOP = re.compile(r"sg13g2_s?df")      # every edge-triggered flop of the kit's library
THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)")


def enable_nets(components, nets):
    """Nets that carry scan_en in its own polarity, through buffers and inverters from the port."""
    inputs = {}
    outputs = {}
    start = None
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin == "scan_en":
                    start = net
            elif pin in ("X", "Y"):
                outputs[inst] = net
            else:
                inputs.setdefault(net, []).append(inst)
    if start is None:
        raise floorplan.Failure("no net on scan_en")
    found = {}
    stack = [(start, 0)]
    while stack:
        net, inverted = stack.pop()
        if net in found:
            continue
        found[net] = inverted
        for inst in inputs.get(net, []):
            master = components[inst]["master"]
            if THROUGH.match(master) and inst in outputs:
                stack.append((outputs[inst], inverted ^ master.startswith("sg13g2_inv")))
    return {net for net, inverted in found.items() if not inverted}


def unchained_flops(components, nets, on_chains):
    """Flops that no chain shifts: off every chain, or on one with a scan enable that is not scan_en.
    The plain taps of a segment line count as chained where the trace reaches them on D."""
    enabled = enable_nets(components, nets)
    scan_enable = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if pin == "SCE":
                scan_enable[inst] = net
    found = []
    for name, component in components.items():
        master = component["master"]
        if not FLOP.match(master):
            continue
        if name not in on_chains:
            found.append((name, master, "on no chain"))
        elif master.startswith("sg13g2_sdf") and scan_enable.get(name) not in enabled:
            found.append((name, master, "scan enable not from scan_en"))
    return found


def chain_lengths(level, def_file, lane_lef):
    settings = floorplan.flow_settings(level, lane_lef)
    macros = {}
    layers = []
    for lef in settings["lefs"]:
        floorplan.read_lef(lef, macros, layers)
    sections = floorplan.def_sections(def_file)
    components = floorplan.parse_components(sections["COMPONENTS"], sections["scale"])
    pins = floorplan.parse_pins(sections["PINS"], sections["scale"])
    nets, _ = floorplan.parse_nets(sections["NETS"])
    chains, problems, flops, on_chains = floorplan.trace_chains(level, components, macros, nets, pins)
    if problems:
        raise floorplan.Failure(f"{def_file}: {'; '.join(problems[:3])}")
    if len(chains) != CHAINS:
        raise floorplan.Failure(f"{def_file}: {len(chains)} chains, not {CHAINS}")
    for chain in chains:
        if chain["end"] != f"scan_out[{chain['index']}]":
            raise floorplan.Failure(f"{def_file}: chain {chain['index']} ends at {chain['end']}")
    unchained = unchained_flops(components, nets, on_chains)
    count = sum(1 for component in components.values() if FLOP.match(component["master"]))
    print(f"{level}: {count} flops, {len(unchained)} not on a chain, chains of "
          f"{', '.join(str(c['flops']) for c in chains)}", file=sys.stderr)
    if unchained:
        for name, master, reason in sorted(unchained):
            print(f"  {floorplan.unescape(name)} ({master}) {reason}", file=sys.stderr)
        raise floorplan.Failure(f"{def_file}: flops of {level} not on a scan chain: {len(unchained)}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["prach_lane", "shorebird_prach"])
    parser.add_argument("def_file")
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-lef", default=os.path.join(floorplan.ROOT, "build/prach_lane/views/prach_lane.lef"))
    args = parser.parse_args()

    chains = chain_lengths(args.level, args.def_file, args.lane_lef)
    lengths = [c["flops"] for c in chains]
    if args.level == "shorebird_prach":
        if not args.lane_def:
            raise floorplan.Failure("the top needs --lane-def")
        lane_lengths = [c["flops"] for c in chain_lengths("prach_lane", args.lane_def, args.lane_lef)]
        for chain in chains:
            passed = [floorplan.unescape(lane) for lane, _ in chain["lanes"]]
            if passed != [f"u_lane{k}" for k in range(4)]:
                raise floorplan.Failure(f"chain {chain['index']} passes {passed}")
            # Top chain i runs through its own segment and then chain i of every lane.
            lengths[chain["index"]] += 4 * lane_lengths[chain["index"]]
    print(" ".join(f"+length{i}={n}" for i, n in enumerate(lengths)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except floorplan.Failure as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
