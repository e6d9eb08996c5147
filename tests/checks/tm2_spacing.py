#!/usr/bin/env python3
"""Usage: tm2_spacing.py LAYOUT [--top CELL] (a GDS, or a DEF before the GDS exists)"""
import argparse
import os
import re
import sys

import klayout.db as kdb

TOP_METAL2 = (134, 0)                # drawing layer of TopMetal2 in the kit's GDS
WIDE = 5.0                           # um, the line width above which the rule applies
SPACE = 5.0                          # um
RUN = 50.0                           # um of parallel run


class Failure(Exception):
    pass


def gds_region(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    tops = [layout.cell(top_name)] if top_name else layout.top_cells()
    if len(tops) != 1 or tops[0] is None:
        raise Failure(f"{path}: top cell not found or not unique ({len(tops)} candidates)")
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        raise Failure(f"{path}: no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]}")
    # The region is copied, since it would otherwise still refer to the layout's shapes.
    region = kdb.Region()
    region.insert(kdb.Region(tops[0].begin_shapes_rec(layer)))
    return region, layout.dbu


# A special wire is a path of width w through points, each '*' repeating the last coordinate.
# Its ends are taken flush with the points, which is how the grid's straps are written.
def def_region(path):
    with open(path) as f:
        text = f.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not special:
        raise Failure(f"{path}: no UNITS or SPECIALNETS section")
    region = kdb.Region()
    for match in re.finditer(r"(?:ROUTED|NEW) TopMetal2 (\d+)((?:\s+\+ \w+ \w+)*)\s+((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \)\s*)+)",
                             special.group(1)):
        width = int(match.group(1))
        points = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(3)):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Failure(f"{path}: diagonal TopMetal2 wire at ({x0}, {y0})")
            half = width // 2
            if y0 == y1:
                region.insert(kdb.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                region.insert(kdb.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    return region, 1.0 / int(units.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--top")
    args = parser.parse_args()
    if not os.path.isfile(args.layout):
        raise Failure(f"{args.layout} not found")

    if args.layout.endswith(".def"):
        metal, dbu = def_region(args.layout)
        source = "DEF special nets"
    else:
        metal, dbu = gds_region(args.layout, args.top)
        source = "GDS"
    metal.merge()
    if metal.is_empty():
        raise Failure(f"{args.layout}: no TopMetal2 shapes")

    def units(microns):
        return int(round(microns / dbu))

    # An opening by half the width keeps exactly the parts of lines wider than WIDE.
    wide = metal.sized(-units(WIDE / 2)).sized(units(WIDE / 2))
    # Shielding stays off: the wide parts lie on top of their own lines, which would otherwise
    # hide every edge pair (seen on two 6 um straps 4 um apart, which then passed).
    near = metal.separation_check(wide, units(SPACE), False, kdb.Metrics.Projection, None,
                                  units(RUN) + 1, None, False)
    widest = max((min(p.bbox().width(), p.bbox().height()) for p in metal.each()), default=0) * dbu
    print(f"{args.layout} ({source}): {metal.count()} TopMetal2 shapes, {wide.count()} with parts wider than "
          f"{WIDE:g} um, widest line {widest:.2f} um (by bounding box)")
    if near.count() > 0:
        for pair in list(near.each())[:10]:
            first, second = pair.first, pair.second
            gap = pair.distance() * dbu
            print(f"  {gap:.2f} um between ({first.p1.x * dbu:.2f}, {first.p1.y * dbu:.2f}) and "
                  f"({second.p1.x * dbu:.2f}, {second.p1.y * dbu:.2f}), run over {RUN:g} um")
        print(f"TM2 FAIL: {near.count()} places closer than {SPACE:g} um beside a line wider than {WIDE:g} um")
        return 1
    print(f"TM2 PASS: no TopMetal2 line wider than {WIDE:g} um has a neighbour within {SPACE:g} um over {RUN:g} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"TM2 FAIL {error}")
        sys.exit(1)
