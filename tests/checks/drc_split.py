#!/usr/bin/env python3
"""Usage: drc_split.py DECK OUT_DIR

Writes the kit's extra-rule deck (sg13g2_maximal.drc) as one deck a part into OUT_DIR, so the
parts can run side by side. Every part keeps the deck's set-up and layer inputs, then only the
derived layers that its own rules need, and logs each step with the time and memory. Prints the
part names. Exits 1 when the deck's layout is not the one expected or a rule has no part.
"""
import os
import re
import sys

# Rules of each part, by family (the name before the first dot) or by whole name, longest part
# first. The latch-up rules grow their ties or contacts step by step across the whole die and
# take longest, so each of them is a part of its own.
PARTS = {
    "latchup_a": "LU.a",
    "latchup_d1": "LU.d1",
    "latchup_d": "LU.d",
    "latchup_c1": "LU.c1",
    "latchup_c": "LU.c",
    "implant": "pSD nSDB EXTB Sal Cnt CntB",
    "wells": "NW PWB NBL NBLB Act AFil TGO Gat GFil",
    "metal": "M1 M2 M3 M4 M5 M1Fil M2Fil M3Fil M4Fil M5Fil V1 V2 V3 V4 TM1Fil TM2Fil Slt",
    "devices": "npnG2 npn13G2 npn13G2L npn13G2V Rsil Rppd Rhi nmosi Sdiod MIM",
    "seal": "Seal Pad Padc LBE",
}

INPUT = re.compile(r"^\w+ = source\.(polygons|labels)\(")
DERIVED = re.compile(r"^(\w+) = (.*)$")
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
RULE = re.compile(r'output\("([^"]+)"')


class DeckError(Exception):
    pass


def read_deck(path):
    lines = open(path).read().split("\n")
    inputs = [number for number, line in enumerate(lines) if INPUT.match(line)]
    if not inputs:
        raise DeckError("no layer inputs")
    derived_start = inputs[-1] + 1
    rules_start = next((number for number in range(derived_start, len(lines))
                        if lines[number].startswith(("-> ", "if $"))), None)
    footer = next((number for number in range(derived_start, len(lines))
                   if lines[number].startswith('puts("Number of DRC errors')), None)
    if rules_start is None or footer is None:
        raise DeckError("no rule section or no closing lines")

    derived = {}
    for number in range(derived_start, rules_start):
        line = lines[number]
        if not line.strip():
            continue
        match = DERIVED.match(line)
        if not match:
            raise DeckError(f"line {number + 1} is not a layer derivation: {line!r}")
        derived[match.group(1)] = line

    # Rule blocks: a lambda up to its end.() line, each lambda under a switch's if with that if
    blocks = []
    number = rules_start
    while number < footer:
        line = lines[number]
        if not line.strip() or line.startswith("#"):
            number += 1
            continue
        if line.startswith("-> "):
            last = next((n for n in range(number + 1, footer) if lines[n].startswith("end.(")), None)
            if last is None:
                raise DeckError(f"the rule block at line {number + 1} has no end")
            blocks.append("\n".join(lines[number:last + 1]))
            number = last + 1
        elif line.startswith("if $"):
            number += 1
            while lines[number] != "end":
                if not lines[number].startswith("\t-> "):
                    raise DeckError(f"line {number + 1} is not a rule block: {lines[number]!r}")
                last = next((n for n in range(number + 1, footer) if lines[n].startswith("\tend.(")), None)
                if last is None:
                    raise DeckError(f"the rule block at line {number + 1} has no end")
                blocks.append("\n".join([line] + lines[number:last + 1] + ["end"]))
                number = last + 1
            number += 1
        else:
            raise DeckError(f"line {number + 1} is not a rule block: {line!r}")

    return lines[:derived_start], derived, blocks, lines[footer:]


def needed(text, derived, dependencies):
    names = [name for name in IDENTIFIER.findall(text) if name in derived]
    closure = set()
    while names:
        name = names.pop()
        if name not in closure:
            closure.add(name)
            names.extend(dependencies[name])
    return closure


def part_of(block):
    rules = RULE.findall(block)
    if not rules:
        raise DeckError(f"a block has no rule: {block.splitlines()[0]!r}")
    owners = [part for part, members in PARTS.items() if rules[0] in members.split()]
    if not owners:
        owners = [part for part, members in PARTS.items() if rules[0].split(".")[0] in members.split()]
    if len(owners) != 1:
        raise DeckError(f"rule {rules[0]} has no part")
    return owners[0], rules


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    deck, out_dir = sys.argv[1], sys.argv[2]
    try:
        head, derived, blocks, footer = read_deck(deck)
        dependencies = {name: {word for word in IDENTIFIER.findall(line.split(" = ", 1)[1])
                               if word in derived and word != name}
                        for name, line in derived.items()}
        assigned = {part: [] for part in PARTS}
        for block in blocks:
            part, rules = part_of(block)
            assigned[part].append((block, rules))
    except (DeckError, OSError) as error:
        print(f"SPLIT FAIL: {error}")
        return 1

    os.makedirs(out_dir, exist_ok=True)
    for part, members in assigned.items():
        if not members:
            continue
        closure = set()
        for block, _ in members:
            closure |= needed(block, derived, dependencies)
        body = list(head)
        for name, line in derived.items():
            if name in closure:
                body.append(f'logger.info("derive {name}")')
                body.append(line)
        for block, rules in members:
            body.append(f'logger.info("rules {" ".join(rules)}")')
            body.append(block)
        body.extend(footer)
        with open(os.path.join(out_dir, f"{part}.drc"), "w") as handle:
            handle.write("\n".join(body))
        print(part)
    return 0


if __name__ == "__main__":
    sys.exit(main())
