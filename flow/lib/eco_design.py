#!/usr/bin/env python3
"""Usage: eco_design.py TREE_JSON PREFIX OUT_JSON"""
import json
import sys

source, prefix, out = sys.argv[1:4]
design = json.load(open(source))
prefix = prefix.rstrip("/") + "/"


def moved(path):
    return prefix + path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# The bench reads its cases from tests/cases unless told otherwise, and sign-off runs it
# from the project's root.
if bench["data"] != [moved("tests/cases")]:
    sys.exit(f"{source}: the bench's data is {bench['data']}, not the copy's tests/cases")
bench["plusargs"] = [f"{run} +cases={moved('tests/cases')}" for run in bench["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
# The flow's settings and constraints are the release's own, which the patches leave alone.
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
