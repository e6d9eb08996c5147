#!/usr/bin/env python3
"""Copies a SPEF file with every capacitance scaled by one factor.

Usage: scale_spef.py IN OUT FACTOR

Sign-off derives its slow and fast extraction from the kit's nominal rules by scaling the
capacitance by 1.12 and 0.88, so the flow reads its own nominal extraction scaled the same
way at each corner. Ground and coupling capacitances in *CAP sections and the total on each
*D_NET line are scaled; resistances and everything else are copied as they stand. A line in a
*CAP section that does not parse stops the copy with an error.
"""
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    in_cap = False
    nets = 0
    caps = 0
    with open(source) as infile, open(target, "w") as outfile:
        for number, line in enumerate(infile, 1):
            stripped = line.strip()
            if stripped.startswith("*"):
                word = stripped.split(None, 1)[0]
                if word == "*D_NET":
                    fields = stripped.split()
                    if len(fields) != 3:
                        sys.exit(f"{source}:{number}: unexpected *D_NET line")
                    line = f"*D_NET {fields[1]} {scale_value(fields[2], factor)}\n"
                    nets += 1
                    in_cap = False
                elif word == "*CAP":
                    in_cap = True
                elif not word[1:].isdigit():
                    in_cap = False
            elif in_cap and stripped:
                fields = stripped.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"{source}:{number}: unexpected capacitance line")
                fields[-1] = scale_value(fields[-1], factor)
                line = " ".join(fields) + "\n"
                caps += 1
            outfile.write(line)
    if nets == 0:
        sys.exit(f"{source}: no *D_NET found")
    print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
