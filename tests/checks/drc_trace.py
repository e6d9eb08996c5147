#!/usr/bin/env python3
"""Usage: drc_trace.py RUN_DIR GDS [CELL_PATTERN]

Says where each marker of the KLayout report databases in RUN_DIR lies: inside which placed
cell whose name matches CELL_PATTERN (default: the kit's SRAMs, RM_IHPSG13_.*), or outside
all of them. A marker that a report files under such a cell lies in that cell's own layout.
The verdict of drc_summary.py stands; this only says where the markers lie. A marker inside
an outline may still come from the project's wires at the outline's edge (M1.e did once).
Exits 1 when a marker lies outside every matched cell, when a report or the GDS can't be
read, or when a marker's place can't be parsed.
"""
import os
import re
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_summary import ReportError, report_items  # noqa: E402

NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def marker_centre(text):
    points = [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(text or "")]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def placements(instance):
    """The transformations of an instance, one for each member of an array."""
    if not instance.is_regular_array():
        return [instance.dcplx_trans]
    return [db.DCplxTrans(instance.da * i + instance.db * j) * instance.dcplx_trans
            for i in range(instance.na) for j in range(instance.nb)]


def macro_boxes(layout, cell, pattern, memo):
    """Boxes, in CELL's frame and in um, of every instance below CELL whose cell name matches.
    Cells without children (the standard cells) end the walk at once; each cell is walked once."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    boxes = []
    if cell.child_cells() > 0:
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            if pattern.fullmatch(child.name):
                inner = [(child.name, child.dbbox())]
            else:
                inner = macro_boxes(layout, child, pattern, memo)
            for transformation in placements(instance):
                boxes.extend((name, box.transformed(transformation)) for name, box in inner)
    memo[cell.cell_index()] = boxes
    return boxes


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    run_dir, gds = sys.argv[1], sys.argv[2]
    pattern = re.compile(sys.argv[3] if len(sys.argv) == 4 else r"RM_IHPSG13_.*")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"TRACE FAIL: {gds} is not readable ({error})")
        return 1
    boxes_of = {}
    memo = {}
    places = Counter()
    failures = 0

    def place_of(report, item):
        rule = item.findtext("category", "?").strip("'")
        cell_name = item.findtext("cell", "").strip("'")
        if pattern.fullmatch(cell_name):
            return rule, f"in {cell_name}", True
        cell = layout.cell(cell_name)
        if cell is None:
            raise ReportError(f"{report}: cell {cell_name!r} is not in {gds}")
        if cell_name not in boxes_of:
            boxes_of[cell_name] = macro_boxes(layout, cell, pattern, memo)
        values = item.find("values")
        centre = marker_centre(values[0].text if values is not None and len(values) else "")
        if centre is None:
            raise ReportError(f"{report}: a {rule} marker in {cell_name} has no readable place")
        point = db.DPoint(*centre)
        owners = [name for name, box in boxes_of[cell_name] if box.contains(point)]
        if owners:
            return rule, f"in {owners[0]}", True
        return rule, f"outside, in {cell_name}", False

    try:
        for report, items in report_items(run_dir):
            for item in items:
                rule, place, inside = place_of(report, item)
                places[(rule, place)] += 1
                failures += 0 if inside else 1
    except ReportError as error:
        print(f"TRACE FAIL: {error}")
        return 1
    for (rule, place), count in sorted(places.items()):
        print(f"{rule:30} {count:7}  {place}")
    total = sum(places.values())
    if failures:
        print(f"TRACE FAIL: {failures} of {total} markers lie outside every cell matching {pattern.pattern}")
        return 1
    print(f"TRACE PASS: all {total} markers lie inside cells matching {pattern.pattern}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
