#!/usr/bin/env python3
"""Usage: scan_lengths.py LEVEL DEF [--lane-def DEF] [--lane-lef LEF] (prints +lengthN=... plusargs)"""
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan  # noqa: E402

CHAINS = 8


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
    unchained = len(flops) - len(on_chains)
    print(f"{level}: {len(flops)} flops, {unchained} off the chains, chains of "
          f"{', '.join(str(c['flops']) for c in chains)}", file=sys.stderr)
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
