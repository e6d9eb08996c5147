#!/usr/bin/env python3
"""Compares two Liberty files of the same block arc by arc.

Usage: liberty_arc_moves.py [--top N] [--all] BEFORE AFTER

An arc is a timing group of a pin, named by cell, pin, related pin, timing type, timing sense,
sdf_cond and when. For each arc the delay (cell_rise, cell_fall), transition (rise_transition,
fall_transition) and constraint (rise_constraint, fall_constraint) tables of AFTER are read at
the index points of BEFORE, interpolated where the indices differ, and the entry that moved
most is kept. The output is reStructuredText: the number of arcs, the median and largest move
of each timing type, and the N arcs that moved most, with the index point of that entry.
--all lists every arc instead.

The comparison fails (exit 1) where an arc or a table is in one file only, where the two
tables of an arc have other axes or shapes that cannot be read at each other's points, or
where a file does not parse.
"""
import argparse
import re
import sys

TABLES = {
    "cell_rise": "delay",
    "cell_fall": "delay",
    "rise_transition": "transition",
    "fall_transition": "transition",
    "rise_constraint": "constraint",
    "fall_constraint": "constraint",
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)


# PARSER
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def parse_statements(tokens, position, group, path):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token in "(){}:;,":
            raise LibertyError(f"{path}: unexpected '{token}' in {group.kind}")
        name = token
        position += 1
        if position >= len(tokens):
            raise LibertyError(f"{path}: file ends after {name}")
        if tokens[position] == ":":
            value = []
            position += 1
            while position < len(tokens) and tokens[position] not in (";", "}"):
                value.append(unquote(tokens[position]))
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            group.attributes[name] = " ".join(value)
        elif tokens[position] == "(":
            args = []
            position += 1
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            if position >= len(tokens):
                raise LibertyError(f"{path}: unclosed '(' after {name}")
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = parse_statements(tokens, position + 1, child, path)
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = args
        else:
            raise LibertyError(f"{path}: expected ':' or '(' after {name}, found '{tokens[position]}'")
    if group.kind != "file":
        raise LibertyError(f"{path}: group {group.kind} {group.args} is not closed")
    return position


def read_library(path):
    with open(path) as source:
        tokens = tokenize(source.read())
    top = Group("file", [])
    parse_statements(tokens, 0, top, path)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(args, path, what):
    try:
        return [float(value) for arg in args for value in arg.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{path}: {what} holds a value that is not a number") from None


# TABLES
class Table:
    def __init__(self, axes, indices, rows):
        self.axes = axes
        self.indices = indices
        self.rows = rows

    def at(self, point):
        if not self.indices:
            return self.rows[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.rows[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.rows]
        return interpolate(self.indices[0], column, point[0])

    def points(self):
        if not self.indices:
            return [((), 0, 0)]
        if len(self.indices) == 1:
            return [((x,), 0, j) for j, x in enumerate(self.indices[0])]
        return [((x, y), i, j) for i, x in enumerate(self.indices[0]) for j, y in enumerate(self.indices[1])]


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    segment = 0
    while segment < len(xs) - 2 and x > xs[segment + 1]:
        segment += 1
    x0, x1 = xs[segment], xs[segment + 1]
    y0, y1 = ys[segment], ys[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_table(group, templates, path, where):
    template_name = group.args[0] if group.args else "scalar"
    axes = []
    indices = []
    template = templates.get(template_name)
    if template_name != "scalar" and template is None:
        raise LibertyError(f"{path}: {where} names the unknown template {template_name}")
    for number in (1, 2, 3):
        index = group.attribute(f"index_{number}")
        if index is None and template is not None:
            index = template.attribute(f"index_{number}")
        if index is None:
            break
        indices.append(numbers(index, path, f"{where} index_{number}"))
        axes.append(template.attribute(f"variable_{number}") if template else f"index_{number}")
    if len(indices) == 3:
        raise LibertyError(f"{path}: {where} has three indices, which this comparison does not read")
    values = group.attribute("values")
    if values is None:
        raise LibertyError(f"{path}: {where} has no values")
    rows = [numbers([row], path, f"{where} values") for row in values]
    width = len(indices[1]) if len(indices) == 2 else (len(indices[0]) if indices else 1)
    height = len(indices[0]) if len(indices) == 2 else 1
    if len(rows) != height or any(len(row) != width for row in rows):
        raise LibertyError(f"{path}: {where} values do not fit the indices")
    return Table(axes, indices, rows)


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def read_arcs(path):
    library = read_library(path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template" and group.args}
    arcs = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        for pin in pins_of(cell):
            for timing in (group for group in pin.groups if group.kind == "timing"):
                key = (
                    cell.args[0], pin.args[0], timing.attribute("related_pin", ""), timing.attribute("timing_type", "combinational"),
                    timing.attribute("timing_sense", ""), timing.attribute("sdf_cond", ""), timing.attribute("when", ""),
                )
                occurrence = 1
                while key + (occurrence,) in arcs:
                    occurrence += 1
                key = key + (occurrence,)
                where = f"{pin.args[0]} {key[2]} {key[3]}"
                arcs[key] = {
                    table.kind: read_table(table, templates, path, f"{where} {table.kind}")
                    for table in timing.groups
                    if table.kind in TABLES
                }
    if not arcs:
        raise LibertyError(f"{path}: no timing arcs found")
    return arcs


# COMPARISON
def worst_move(before, after, where):
    if before.axes != after.axes:
        raise LibertyError(f"{where}: axes {before.axes} against {after.axes}")
    same_grid = before.indices == after.indices
    if not same_grid and any(len(index) < 2 for index in after.indices):
        raise LibertyError(f"{where}: a single-point index that differs between the files")
    worst = None
    for point, row, column in before.points():
        old = before.rows[row][column]
        new = after.rows[row][column] if same_grid else after.at(point)
        if worst is None or abs(new - old) > abs(worst[1] - worst[0]):
            worst = (old, new, point)
    return worst, same_grid


def compare(before_path, after_path):
    before = read_arcs(before_path)
    after = read_arcs(after_path)
    errors = []
    for key in sorted(set(before) ^ set(after)):
        side = before_path if key in before else after_path
        errors.append(f"arc {describe(key)} only in {side}")
    moves = []
    for key in sorted(set(before) & set(after)):
        for kind in sorted(set(before[key]) | set(after[key])):
            if kind not in before[key] or kind not in after[key]:
                side = before_path if kind in before[key] else after_path
                errors.append(f"arc {describe(key)}: {kind} only in {side}")
                continue
            try:
                (old, new, point), same_grid = worst_move(before[key][kind], after[key][kind], f"{describe(key)} {kind}")
            except LibertyError as error:
                errors.append(str(error))
                continue
            moves.append({"key": key, "kind": kind, "old": old, "new": new, "point": point, "same_grid": same_grid})
    return before, moves, errors


def describe(key):
    cell, pin, related, timing_type, sense, sdf_cond, when, occurrence = key
    text = f"{pin} from {related or '-'} {timing_type}"
    if sense:
        text += f" {sense}"
    if sdf_cond:
        text += " (early)"
    if when:
        text += f" when {when}"
    if occurrence > 1:
        text += f" #{occurrence}"
    return text


def arc_type(move):
    timing_type = move["key"][3]
    if TABLES[move["kind"]] == "constraint":
        return timing_type
    early = " early" if move["key"][5] else ""
    return f"{timing_type}{early} {TABLES[move['kind']]}"


def picoseconds(value):
    return f"{value * 1000:+.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Largest moves of each Liberty arc between two files.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--all", action="store_true")
    options = parser.parse_args()

    try:
        arcs, moves, errors = compare(options.before, options.after)
    except (LibertyError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    interpolated = sum(1 for move in moves if not move["same_grid"])
    print(f"{len(arcs)} arcs, {len(moves)} tables compared ({interpolated} read at the first file's index points)")
    print()
    by_type = {}
    for move in moves:
        by_type.setdefault(arc_type(move), []).append(move)
    rows = []
    for name, group in sorted(by_type.items()):
        changes = sorted(move["new"] - move["old"] for move in group)
        worst = max(group, key=lambda move: abs(move["new"] - move["old"]))
        rows.append([name, len(group), picoseconds(changes[len(changes) // 2]),
                     picoseconds(worst["new"] - worst["old"]), describe(worst["key"])])
    print(rst_table(["timing type and table", "tables", "median (ps)", "largest (ps)", "arc of the largest"], rows))
    print()
    largest = sorted(moves, key=lambda move: -abs(move["new"] - move["old"]))[: options.top]
    rows = [
        [describe(move["key"]), move["kind"], ", ".join(f"{value:g}" for value in move["point"]) or "-",
         f"{move['old']:.3f}", f"{move['new']:.3f}", picoseconds(move["new"] - move["old"])]
        for move in (largest if not options.all else sorted(moves, key=lambda move: move["key"]))
    ]
    print(rst_table(["arc", "table", "at index", "before (ns)", "after (ns)", "change (ps)"], rows))

    if errors:
        print()
        for error in errors:
            print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
