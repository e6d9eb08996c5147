#!/usr/bin/env python3
"""Usage: metal1_near_macros.py DEF SPACE RUN X1 Y1 X2 Y2 [...]

Prints the nets whose Metal1 wires run within SPACE (DEF units, edge to edge) of a macro's
outline over more than RUN, for outlines given as boxes in DEF units.
"""
import re
import sys

HALF_WIDTH = 80  # default Metal1 wire, 0.16 um


def main():
    def_file, space, run = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    numbers = [int(v) for v in sys.argv[4:]]
    boxes = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
    text = open(def_file).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = []
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) Metal1 \( (\d+) (\d+) \) \( (\S+) (\S+) \)", entry):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            wire = (min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH,
                    max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH)
            if any(near(wire, box, space, run) for box in boxes):
                found.append(name)
                break
    print(" ".join(found))


def near(wire, box, space, run):
    # Gap between the two rectangles along each axis, and their overlap along the other.
    gap_x = max(box[0] - wire[2], wire[0] - box[2])
    gap_y = max(box[1] - wire[3], wire[1] - box[3])
    overlap_x = min(wire[2], box[2]) - max(wire[0], box[0])
    overlap_y = min(wire[3], box[3]) - max(wire[1], box[1])
    beside_y = 0 <= gap_y < space and overlap_x > run
    beside_x = 0 <= gap_x < space and overlap_y > run
    return beside_x or beside_y


if __name__ == "__main__":
    main()
