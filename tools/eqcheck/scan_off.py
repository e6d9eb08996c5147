#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"scan_off: {message}")


def split_modules(text):
    return re.split(r"(?m)^(?=\s*module\s)", text)


# PORTS
def drop_port(module, port):
    header = re.match(r"\s*module\s+[\w$\\]+\s*\((.*?)\)\s*;", module, re.S)
    if not header:
        fail("no port list in the top module")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"the top has no port {port}")
    names.remove(port)
    module = module[: header.start(1)] + ",\n    ".join(names) + module[header.end(1):]

    declaration = re.compile(
        r"(?m)^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
    module, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", module, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return module


# BOX PINS
def pin_span(body, pin):
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth:
        if position >= len(body):
            fail(f"unbalanced connection of pin {pin}")
        if body[position] == "(":
            depth += 1
        elif body[position] == ")":
            depth -= 1
        position += 1
    return match.start(), position


def rewire_boxes(module, box, ties):
    instance = re.compile(r"(?m)^(\s*)" + re.escape(box) + r"\s+(\S+)\s*\((.*?)\)\s*;", re.S)
    found = []

    def rewrite(match):
        found.append(match.group(2))
        body = match.group(3)
        for pin, width in ties.items():
            replacement = f".{pin}({width}'b0)"
            span = pin_span(body, pin)
            if span is None:
                body = body.rstrip() + f",\n    {replacement}"
            else:
                body = body[: span[0]] + replacement + body[span[1]:]
        return f"{match.group(1)}{box} {match.group(2)} ({body});"

    return instance.sub(rewrite, module), found


# SELF-TEST FAULT
# The buffer that drives the port becomes an inverter.
def invert_output(module, port):
    pattern = re.compile(r"(?m)^(\s*)(sg13g2_buf_\d+)(\s+\S+\s*\(\s*\.A\([^()]*\),\s*)\.X\(" + re.escape(port) + r"\)")
    match = pattern.search(module)
    if not match:
        fail(f"no buffer drives {port}")
    print(f"scan_off: the {match.group(2)} on {port} changed to sg13g2_inv_1")
    inverter = f"{match.group(1)}sg13g2_inv_1{match.group(3)}.Y({port})"
    return module[: match.start()] + inverter + module[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist without its scan chains.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--box", help="black box whose scan inputs are tied low")
    parser.add_argument("--box-tie", action="append", default=[], metavar="PIN:WIDTH")
    parser.add_argument("--boxes", type=int, help="instances of the box expected")
    parser.add_argument("--invert-output", metavar="PORT")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        modules = split_modules(source.read())
    top_pattern = re.compile(r"\s*module\s+" + re.escape(arguments.top) + r"\s*\(")
    tops = [index for index, module in enumerate(modules) if top_pattern.match(module)]
    if len(tops) != 1:
        fail(f"{len(tops)} modules named {arguments.top} in {arguments.netlist}")
    top = modules[tops[0]]

    for port in arguments.remove_port:
        top = drop_port(top, port)

    if arguments.box:
        ties = dict(item.split(":") for item in arguments.box_tie)
        top, found = rewire_boxes(top, arguments.box, ties)
        if arguments.boxes is not None and len(found) != arguments.boxes:
            fail(f"{len(found)} instances of {arguments.box}, expected {arguments.boxes}")
        print(f"scan_off: scan inputs of {arguments.box} tied low at {', '.join(found)}")

    if arguments.invert_output:
        top = invert_output(top, arguments.invert_output)

    modules[tops[0]] = top
    with open(arguments.output, "w") as copy:
        copy.write("".join(modules))
    print(f"scan_off: {arguments.output} written without {', '.join(arguments.remove_port) or 'no port'}")


if __name__ == "__main__":
    main()
