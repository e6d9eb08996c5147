#!/usr/bin/env python3
"""Cell area of a synthesized netlist by unit.

usage: area_breakdown.py LEVEL NETLIST LIBERTY [LIBERTY ...] > TABLE.rst

Registers, clock gates and macros keep their RTL names, so they belong to the unit that their
name gives. The synthesized logic has flat names; each logic cell goes to the unit that most
of its loads belong to, taken from the outputs back to the inputs.
"""
import re
import sys
from collections import Counter, defaultdict

# UNITS
# The first pattern that matches a register's name gives its unit.
UNITS = {
    "prach_lane": [
        (r"u_ifft\.g_stage\[(\d)\]\.u_bf(\d)\.u_delay\.g_flops\.", "IFFT stage {0} BF{1} delay line (flops)"),
        (r"u_ifft\.g_stage\[(\d)\]\.u_bf(\d)\.u_delay\.", "IFFT stage {0} BF{1} delay line (SRAM and control)"),
        (r"u_ifft\.g_stage\[(\d)\]\.u_bf(\d)\.", "IFFT stage {0} BF{1} butterfly"),
        (r"u_ifft\.g_stage\[(\d)\]\.g_twiddle\.u_twiddle\.(angle|step|w_re|w_im)", "IFFT stage {0} twiddle coefficient table"),
        (r"u_ifft\.g_stage\[(\d)\]\.g_twiddle\.u_twiddle\.(high|low|product)_", "IFFT stage {0} twiddle products"),
        (r"u_ifft\.g_stage\[(\d)\]\.g_twiddle\.u_twiddle\.", "IFFT stage {0} twiddle sums and rounding"),
        (r"u_ifft\.", "IFFT sequencing"),
        (r"u_zc_gen\.", "root generator and quarter-wave table"),
        (r"u_conj_mult\.", "conjugate multiply"),
        (r"u_pdp_accum\.u_write_fifo\.", "profile write FIFO"),
        (r"u_pdp_accum\.u_readout\.", "profile readout"),
        (r"u_pdp_accum\.", "magnitude squared and accumulation"),
        (r"u_tag_fifo\.", "tag FIFO"),
        (r"u_reset_sync\.", "reset synchronizer"),
        (r"", "port registers and lane control"),
    ],
    "shorebird_prach": [
        (r"u_ingress\.", "spectrum ingress"),
        (r"u_buffer\.g_bank\[", "spectrum buffer banks"),
        (r"u_buffer\.", "buffer read pipeline and output queue"),
        (r"g_lane\[\d\]\.u_hop\.g_entry\[", "hop registers (queue entries)"),
        (r"g_lane\[\d\]\.u_hop\.", "hop registers (control)"),
        (r"u_pass\.u_qinv\.", "pass control: root inverse"),
        (r"u_pass\.", "pass control and occasion queue"),
        (r"u_picker\.u_fifo\.", "report FIFO"),
        (r"u_picker\.g_mult\[", "picker: threshold multipliers"),
        (r"u_picker\.g_pair\[", "picker: pair trackers"),
        (r"u_picker\.u_(lower|upper)_track\.", "picker: window trackers"),
        (r"u_picker\.u_setup\.", "picker: window setup"),
        (r"u_picker\.", "picker control"),
        (r"u_egress\.", "report egress"),
        (r"u_link\.u_ring", "configuration ring"),
        (r"u_link\.", "ring crossings (configuration and status)"),
        (r"u_status\.", "status counters"),
        (r"u_core_reset_sync\.", "reset synchronizer"),
        (r"u_lane\d", "lanes (hardened)"),
        (r"", "top control"),
    ],
}


def unit_of(level, name):
    for pattern, label in UNITS[level]:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    raise ValueError(name)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells[cell] = {"area": 0.0, "outputs": set(), "inputs": set(), "clocks": set(),
                                   "sequential": False, "gate": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and pin is None:
                    cells[cell]["area"] = float(found.group(1))
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                if re.match(r"\s*direction\s*:\s*\"?output", line) and pin is not None:
                    cells[cell]["outputs"].add(pin)
                if re.match(r"\s*direction\s*:\s*\"?input", line) and pin is not None:
                    cells[cell]["inputs"].add(pin)
                if re.match(r"\s*clock\s*:\s*true", line) and pin is not None:
                    cells[cell]["clocks"].add(pin)
                if re.match(r"\s*(ff|latch|ff_bank)\s*\(", line):
                    cells[cell]["sequential"] = True
                if re.match(r"\s*clock_gating_integrated_cell", line):
                    cells[cell]["gate"] = True
    return cells


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net
        instances.append((master, name.lstrip("\\"), pins))
    return instances


# UNIT ASSIGNMENT
def assign_units(level, instances, library):
    drivers = {}
    loads = defaultdict(list)
    unit = {}
    kind = {}
    for index, (master, name, pins) in enumerate(instances):
        cell = library.get(master)
        if cell is None:
            kind[index] = "macro"
            unit[index] = unit_of(level, name)
            continue
        if cell["sequential"]:
            kind[index] = "flop"
        elif cell["gate"]:
            kind[index] = "gate"
        else:
            kind[index] = "logic"
        if kind[index] != "logic":
            unit[index] = unit_of(level, name)
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in cell["outputs"]:
                drivers[net] = index
            else:
                loads[net].append(index)

    # Logic cells take the unit of most of their loads, from the outputs back to the inputs.
    fanout = {}
    for index, (master, name, pins) in enumerate(instances):
        if kind[index] == "logic":
            outputs = library[master]["outputs"]
            fanout[index] = [load for pin, net in pins.items() if pin in outputs for load in loads.get(net, [])]
    port_unit = unit_of(level, "")
    order = []
    state = {}
    for start in fanout:
        if start in state:
            continue
        stack = [(start, iter(fanout[start]))]
        state[start] = 1
        while stack:
            node, children = stack[-1]
            for child in children:
                if kind.get(child) == "logic" and child not in state:
                    state[child] = 1
                    stack.append((child, iter(fanout[child])))
                    break
            else:
                stack.pop()
                state[node] = 2
                order.append(node)
    for index in order:
        votes = Counter(unit[load] for load in fanout[index] if load in unit)
        unit[index] = votes.most_common(1)[0][0] if votes else port_unit
    return kind, unit


# TABLE
def unit_position(level, label):
    for number, (_, pattern) in enumerate(UNITS[level]):
        template = re.escape(pattern).replace(r"\{0\}", r"\d").replace(r"\{1\}", r"\d")
        if re.fullmatch(template, label):
            return (number, label)
    return (len(UNITS[level]), label)


def print_table(header, table):
    widths = [max(len(str(line[column])) for line in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table[:-1]:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    print("  ".join(text.ljust(width) for text, width in zip(table[-1], widths)).rstrip())
    print(rule)


def main():
    level, netlist = sys.argv[1], sys.argv[2]
    library = read_liberty(sys.argv[3:])
    instances = read_netlist(netlist)
    kind, unit = assign_units(level, instances, library)

    rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "macros": 0, "macro_area": 0.0})
    for index, (master, name, pins) in enumerate(instances):
        row = rows[unit[index]]
        if kind[index] == "macro":
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["area"] += library[master]["area"]
        row["flops"] += kind[index] == "flop"
        row["gates"] += kind[index] == "gate"
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "area", "flops", "gates", "macros")}

    header = ["unit", "cells", "area um2", "share", "flops", "clock gates", "macros"]
    table = []
    for label in sorted(rows, key=lambda label: unit_position(level, label)):
        row = rows[label]
        table.append([label, f"{row['cells']:,}", f"{row['area']:,.0f}", f"{100 * row['area'] / total['area']:.1f}%",
                      f"{row['flops']:,}", f"{row['gates']:,}", f"{row['macros']:,}" if row["macros"] else ""])
    table.append(["total", f"{total['cells']:,}", f"{total['area']:,.0f}", "100.0%", f"{total['flops']:,}",
                  f"{total['gates']:,}", f"{total['macros']:,}"])
    print_table(header, table)


if __name__ == "__main__":
    main()
