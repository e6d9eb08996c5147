#!/usr/bin/env python3
"""Power of a final layout by group and by unit, from a sign-off run's power check.

usage: power_breakdown.py [--block CELL=RUN ...] LEVEL RUN NETLIST LIBERTY [LIBERTY ...] > TABLE.rst

RUN is the sign-off run folder (power/instances.tsv and report.json), NETLIST the level's final
netlist with its DEF beside it. A hardened block (--block) counts with the power of its own run.
Units and the assignment of logic cells are those of area_breakdown.py.
"""
import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

from area_breakdown import UNITS, assign_units, print_table, read_liberty, read_netlist, unit_position

GROUPS = [
    ("clock", "clock network"),
    ("registers", "registers"),
    ("register_outputs", "register outputs"),
    ("logic", "logic"),
    ("sram", "SRAMs"),
    ("block", "hardened blocks"),
    ("leakage", "leakage"),
]
TOLERANCE = 0.001


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def plain_name(name):
    return re.sub(r"\$_[A-Z0-9]+_$", "", name.replace("\\", ""))


# RUN FILES
def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header: {header}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: the parts do not add up to the total: {line.rstrip()}")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not power:
        fail(f"{path}: no instances")
    return power


def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as source:
        try:
            report = json.load(source)
            power_mw = float(report["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{path}: no power_mw figure ({error})")
    return report, power_mw


def def_checksum(netlist, report):
    path = os.path.splitext(netlist)[0] + ".def"
    if not os.path.isfile(path):
        fail(f"missing {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    checksum = digest.hexdigest()
    listed = [key for key in report.get("inputs", {}) if key.endswith(".def")
              and os.path.abspath(path).endswith("/" + key)]
    if listed and report["inputs"][listed[0]] != checksum:
        fail(f"{path} is not the DEF of the run (sha256 {checksum}, the run lists {report['inputs'][listed[0]]})")
    return checksum, bool(listed)


# CLOCK NETS
# Traced back from the clock pins of flops and clock gates through buffers, inverters and gates
# to their roots, then forward from the roots, so that branches to macro clock pins are kept too.
def clock_nets(instances, library, kind):
    drivers = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        cell = library.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in cell["outputs"]:
                drivers[net] = (index, pin)
            else:
                loads[net].append((index, pin))

    def passes(index, pin):
        cell = library[instances[index][0]]
        if kind[index] == "gate":
            return pin in cell["clocks"]
        return kind[index] == "logic" and pin in cell["inputs"] and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1

    roots = set()
    for index, (master, name, pins) in enumerate(instances):
        if kind[index] not in ("flop", "gate"):
            continue
        for pin in library[master]["clocks"]:
            net = pins.get(pin)
            seen = set()
            while net and net not in seen:
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    break
                source_pins = instances[driver[0]][2]
                inputs = [pin for pin in source_pins if passes(driver[0], pin)]
                if len(inputs) != 1:
                    break
                net = source_pins[inputs[0]]
            if net:
                roots.add(net)

    nets = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for index, pin in loads.get(net, []):
            if passes(index, pin):
                master, name, pins = instances[index]
                pending.extend(pins[output] for output in library[master]["outputs"] if pins.get(output))
    root_drivers = {net: instances[drivers[net][0]][0] if net in drivers else "port" for net in roots}
    return nets, root_drivers


def run_label(path):
    """The run folder from its checkout's build folder on, so that a record names no machine."""
    path = os.path.abspath(path)
    marker = path.rfind("/build/")
    return path[marker + 1:] if marker >= 0 else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # INPUTS
    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    power = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    report, power_mw = read_report(os.path.join(arguments.run, "report.json"))
    blocks = {}
    for block in arguments.block:
        cell, _, run = block.partition("=")
        blocks[cell] = read_report(os.path.join(run, "report.json"))[1]
    library = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    checksum, listed = def_checksum(arguments.netlist, report)

    # Every instance of the power table must be in the netlist and the other way round, which also
    # shows that no instance statement of the netlist went unread.
    names = [name.replace("\\", "") for master, name, pins in instances]
    missing = sorted(set(power) - set(names))
    if missing:
        fail(f"{arguments.netlist} lacks {len(missing)} instance(s) of the power table, first {missing[0]}")
    unlisted = sorted(set(names) - set(power))
    if unlisted:
        fail(f"the power table lacks {len(unlisted)} instance(s) of {arguments.netlist}, first {unlisted[0]}")
    for (master, name, pins), full_name in zip(instances, names):
        if power[full_name]["cell"] != master:
            fail(f"{full_name} is {master} in the netlist and {power[full_name]['cell']} in the power table")

    # GROUPS
    kind, unit = assign_units(arguments.level, [(master, plain_name(name), pins)
                                                for master, name, pins in instances], library)
    nets, roots = clock_nets(instances, library, kind)
    rows = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for index, (master, name, pins) in enumerate(instances):
        entry = power[names[index]]
        row = rows[unit[index]]
        dynamic = 1e3 * (entry["internal"] + entry["switching"])
        if master in blocks:
            group = "block"
            row["block"] += blocks[master]
        elif kind[index] == "macro":
            group = "sram"
            row["sram"] += dynamic
        elif kind[index] == "flop":
            group = "registers"
            row["registers"] += 1e3 * entry["internal"]
            row["register_outputs"] += 1e3 * entry["switching"]
        elif kind[index] == "gate" or any(pins.get(output) in nets for output in library[master]["outputs"]):
            group = "clock"
            row["clock"] += dynamic
        else:
            group = "logic"
            row["logic"] += dynamic
        if master not in blocks:
            row["leakage"] += 1e3 * entry["leakage"]
        if group != "logic" or library[master]["outputs"]:
            counts[group] += 1
    totals = {key: sum(row[key] for row in rows.values()) for key, _ in GROUPS}
    total = sum(totals.values())
    difference = (total - power_mw) / power_mw
    if abs(difference) > TOLERANCE:
        fail(f"the total {total:.3f} mW differs from the run's {power_mw:.3f} mW by {100 * difference:+.3f}%")
    groups = [(key, label) for key, label in GROUPS if key != "block" or blocks]

    # TABLES
    print(arguments.level)
    print("-" * len(arguments.level))
    print()
    print("By group:")
    print()
    table = []
    for key, label in groups:
        count = f"{counts[key]:,}" if key in counts else ""
        table.append([label, count, f"{totals[key]:.3f}", f"{100 * totals[key] / total:.1f}%"])
    table.append(["total", f"{sum(counts.values()):,}", f"{total:.3f}", "100.0%"])
    print_table(["group", "cells", "mW", "share"], table)
    print()
    print(f"The total is {total:.3f} mW against the {power_mw:.3f} mW (power_mw) of the run's report.json, "
          f"which differs by {abs(100 * difference):.4f}%.")
    print()
    print("By unit:")
    print()
    table = []
    for label in sorted(rows, key=lambda label: unit_position(arguments.level, label)):
        row = rows[label]
        row_total = sum(row[key] for key, _ in groups)
        table.append([label] + [f"{row[key]:.3f}" for key, _ in groups]
                     + [f"{row_total:.3f}", f"{100 * row_total / total:.1f}%"])
    table.append(["total"] + [f"{totals[key]:.3f}" for key, _ in groups] + [f"{total:.3f}", "100.0%"])
    print_table(["unit"] + [f"{label} mW" for _, label in groups] + ["total mW", "share"], table)
    print()

    # NOTE
    source = "as listed in the run's report.json" if listed else "not listed in the run's report.json"
    clocks = ", ".join(f"{net} ({driver})" for net, driver in sorted(roots.items()))
    print(f"The activity comes from the zero-delay simulation of the workload, so glitches are left out. "
          f"The figures come from the run folder {run_label(arguments.run)}, whose DEF has the sha256 "
          f"checksum {checksum} ({source}). Clock nets were traced back from the clock pins of the flops "
          f"and clock gates to {clocks}. Fill and antenna cells are not counted among the cells.")
    if blocks:
        print(" ".join(f"Each {cell} counts with the {value:.3f} mW of its own run."
                       for cell, value in sorted(blocks.items())))


if __name__ == "__main__":
    main()
