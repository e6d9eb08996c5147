#!/usr/bin/env python3
"""Usage: handoff_gds.py TOP_GDS [--lane LANE_GDS] [--top CELL] [--lane-cell CELL] [--lanes N]"""
import argparse
import sys

import klayout.db as kdb

SRAMS = {                            # placements in the whole die, release 3.0
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 4,
    "RM_IHPSG13_2P_256x32_c2_bm_bist": 4,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 12,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 4,
    "RM_IHPSG13_2P_64x32_c2": 4,
}
EMPTY_CELLS = {"sg13g2_fill_1"}      # the kit's narrowest filler has no drawn shape


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def placements(layout, top):
    """Placements of every cell below top, arrays counted in full."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if counts.get(index, 0) == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lane", help="the lane's own GDS, whose top cell must match")
    parser.add_argument("--top", default="shorebird_prach")
    parser.add_argument("--lane-cell", default="prach_lane")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    failures = []

    # TOP CELL
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    names = [cell.name for cell in tops]
    print(f"top cells: {' '.join(names)}")
    if names != [args.top]:
        print(f"FAIL the GDS must hold exactly one top cell, {args.top}")
        return 1
    top = tops[0]
    counts = placements(layout, top)
    by_name = {layout.cell(index).name: (index, count) for index, count in counts.items()}

    # LANE CELL
    if args.lane_cell not in by_name:
        failures.append(f"no cell {args.lane_cell}")
    else:
        index, count = by_name[args.lane_cell]
        direct = sum(instance.size() for instance in top.each_inst() if instance.cell_index == index)
        print(f"{args.lane_cell}: {count} placements, {direct} of them in {args.top}")
        if count != args.lanes or direct != args.lanes:
            failures.append(f"{args.lane_cell} is placed {count} times ({direct} in the top), not {args.lanes}")
        lane = layout.cell(index)
        lane_shapes = shape_count(layout, lane)
        lane_children = lane.child_cells()
        print(f"{args.lane_cell}: {lane_shapes} shapes, {lane_children} child cells, box {lane.dbbox()}")
        if lane_shapes == 0 or lane_children == 0:
            failures.append(f"{args.lane_cell} holds no layout")
        if args.lane:
            own = kdb.Layout()
            own.read(args.lane)
            own_tops = [own.cell(i) for i in own.each_top_cell()]
            if len(own_tops) != 1 or own_tops[0].name != args.lane_cell:
                failures.append(f"{args.lane} has top cells {[c.name for c in own_tops]}, not {args.lane_cell}")
            else:
                own_top = own_tops[0]
                own_shapes = shape_count(own, own_top)
                own_children = own_top.child_cells()
                print(f"{args.lane}: {own_shapes} shapes, {own_children} child cells, box {own_top.dbbox()}")
                if (own_shapes, own_children, str(own_top.dbbox())) != (lane_shapes, lane_children, str(lane.dbbox())):
                    failures.append(f"{args.lane_cell} in the top differs from {args.lane}")

    # SRAMS
    for name, expected in SRAMS.items():
        if name not in by_name:
            failures.append(f"no cell {name}")
            continue
        index, count = by_name[name]
        shapes = shape_count(layout, layout.cell(index)) + layout.cell(index).child_cells()
        print(f"{name}: {count} placements, {shapes} shapes and child cells")
        if count != expected:
            failures.append(f"{name} is placed {count} times, not {expected}")
        if shapes == 0:
            failures.append(f"{name} has no layout")

    # STANDARD CELLS
    cells = [name for name in by_name if name.startswith("sg13g2_")]
    empty = sorted(name for name in cells if name not in EMPTY_CELLS
                   and shape_count(layout, layout.cell(by_name[name][0])) == 0
                   and layout.cell(by_name[name][0]).child_cells() == 0)
    print(f"standard cells: {len(cells)} masters, {len(empty)} without a layout")
    if not cells:
        failures.append("no standard cell")
    if empty:
        failures.append("standard cells without a layout: " + " ".join(empty))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
