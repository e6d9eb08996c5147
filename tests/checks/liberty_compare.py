#!/usr/bin/env python3
"""Usage: liberty_compare.py DIR (reads DIR/flat_CORNER.log and DIR/model_CORNER.log)"""
import os
import re
import sys

CORNERS = ("slow", "fast")
KINDS = ("setup", "hold", "output_max", "output_min")
CLASSES = (("spectrum", "spec_"), ("reports", "rpt_"), ("ring", "ring_"), ("test and reset", ""))
# A figure of the model that is this much kinder than the flat netlist's fails: setup, hold and
# the latest output lower, or the earliest output higher.
TOLERANCE_NS = 0.050
PORT = re.compile(r"^PORT (\S+) (\w+) (\w+) (\S+)$")
TREE = re.compile(r"^TREE (\w+) (\w+) (\S+)$")


class Failure(Exception):
    pass


def read_log(path):
    if not os.path.exists(path):
        raise Failure(f"{path} not found")
    figures = {}
    trees = {}
    done = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = PORT.match(line)
            if match:
                port, kind, clock, value = match.groups()
                figures[(port, kind, clock)] = None if value == "none" else float(value)
                continue
            match = TREE.match(line)
            if match:
                clock, kind, value = match.groups()
                trees[(clock, kind)] = None if value == "none" else float(value)
                continue
            if line.startswith("LIBCHECK DONE"):
                done = True
            elif line.startswith(("PORT", "TREE", "LIBCHECK")):
                raise Failure(f"{path}: unparsed line '{line}'")
    if not done or not figures:
        raise Failure(f"{path} ended without its figures")
    return figures, trees


def port_class(port):
    for name, prefix in CLASSES:
        if prefix and port.startswith(prefix):
            return name
    return CLASSES[-1][0]


def kinder(kind, difference):
    """How much kinder the model is than the flat netlist, in ns."""
    return -difference if kind in ("setup", "hold", "output_max") else difference


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    failures = []
    rows = []
    trees = []
    for corner in CORNERS:
        flat, flat_trees = read_log(os.path.join(folder, f"flat_{corner}.log"))
        model, model_trees = read_log(os.path.join(folder, f"model_{corner}.log"))
        if set(flat) != set(model):
            failures.append(f"{corner}: the logs list different ports")
        worst = {}
        for key in sorted(set(flat) & set(model)):
            port, kind, clock = key
            if flat[key] is None or model[key] is None:
                if flat[key] is not model[key]:
                    failures.append(f"{corner}: {port} {kind} has a path in one view only")
                continue
            difference = model[key] - flat[key]
            group = (port_class(port), kind)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, clock, flat[key], model[key])
            if kinder(kind, difference) > TOLERANCE_NS:
                failures.append(f"{corner}: {port} {kind} model {model[key]:.3f} ns, flat {flat[key]:.3f} ns")
        for (name, kind), (difference, port, clock, flat_value, model_value) in sorted(worst.items()):
            rows.append((corner, name, kind, clock, port, flat_value, model_value, difference))
        for key in sorted(flat_trees):
            trees.append((corner, *key, flat_trees[key], model_trees.get(key)))

    print(f"{'corner':6} {'ports':15} {'figure':10} {'clock':8} {'worst port':14} {'flat':>8} {'model':>8} {'model-flat':>10}")
    for corner, name, kind, clock, port, flat_value, model_value, difference in rows:
        print(f"{corner:6} {name:15} {kind:10} {clock:8} {port:14} {flat_value:8.3f} {model_value:8.3f} {difference:10.3f}")
    print()
    print(f"{'corner':6} {'clock':8} {'tree delay':20} {'flat':>8} {'model':>8}")
    for corner, clock, kind, flat_value, model_value in trees:
        model_text = "none" if model_value is None else f"{model_value:.3f}"
        print(f"{corner:6} {clock:8} {kind:20} {flat_value:8.3f} {model_text:>8}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS: no model figure kinder than flat by more than {TOLERANCE_NS * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
