#!/usr/bin/env python3
"""Usage: eco_cones.py OLD.v NEW.v LIBERTY LEF [LEF ...] --out PATCH [--report REPORT] [--prefix NAME]"""
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(dfrbp|sdf|dl|slgcp|lgcp|sighold)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
PATTERNS = 16384


# LIBERTY AND LEF
def read_liberty(path):
    """Output pin functions of every cell, as Python expressions on input pin names."""
    cells = {}
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                cells[cell] = {"inputs": [], "outputs": {}}
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                if found.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                cells[cell]["outputs"][pin] = found.group(1)
    return cells


def liberty_expression(function):
    text = function.replace("*", " & ").replace("+", " | ").replace("!", " ~")
    if text.strip() in ("0", "1"):
        return "ZERO" if text.strip() == "0" else "ONE"
    return text.strip()


def read_lef_pins(paths):
    """Pin directions of macros and partitions, each bus pin as its bits."""
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*PIN\s+(\S+)", line)
                if found and macro:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*DIRECTION\s+(\w+)", line)
                if found and macro and pin:
                    pins[macro][pin] = found.group(1).lower()
                    pin = None
    return pins


# NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_items(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        current += char
    if current.strip():
        items.append(current)
    return items


class Netlist:
    def __init__(self, path, lef_pins):
        self.instances = {}          # name -> (master, {pin: net})
        self.ports = {}              # bit name -> direction
        self.buses = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for found in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            direction = found.group(1)
            for name in found.group(5).split(","):
                name = unescape(name)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    self.buses[name] = (high, low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, connections = found.group(1), unescape(found.group(2)), found.group(3)
            if master in ("input", "output", "inout", "wire", "module"):
                continue
            pins = {}
            for item in split_items(connections):
                item = item.strip()
                match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", item, re.S)
                if not match:
                    raise ValueError(f"{path}: unread connection '{item}' of {name}")
                pin, net = match.group(1), match.group(2).strip()
                if net == "":
                    continue
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in split_items(net.strip()[1:-1])]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                elif master in lef_pins and pin not in lef_pins[master] and unescape(net) in self.buses:
                    high, low = self.buses[unescape(net)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{pin}[{bit}]"] = f"{unescape(net)}[{bit}]"
                else:
                    pins[pin] = unescape(net)
            self.instances[name] = (master, pins)


def base_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


# CLASSIFICATION
class Design:
    def __init__(self, netlist, cells, lef_pins):
        self.netlist = netlist
        self.cells = cells
        self.lef_pins = lef_pins
        self.driver = {}             # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.registers = {}          # base name -> instance
        for name, (master, pins) in netlist.instances.items():
            if SEQUENTIAL.match(master):
                self.registers[base_name(name)] = name
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def is_output(self, master, pin):
        if master in self.cells:
            return pin in self.cells[master]["outputs"]
        bare = re.sub(r"\[\d+\]$", "", pin)
        macro = self.lef_pins.get(master)
        if macro is None:
            raise ValueError(f"no view for {master}")
        direction = macro.get(pin, macro.get(bare))
        if direction is None:
            raise ValueError(f"{master} has no pin {pin}")
        return direction == "output"

    def is_combinational(self, instance):
        master = self.netlist.instances[instance][0]
        return master in self.cells and not SEQUENTIAL.match(master)

    def source_key(self, net):
        """Names a cone's source the same way in both netlists."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        master = self.netlist.instances[instance][0]
        if SEQUENTIAL.match(master):
            return ("register", base_name(instance), pin)
        return ("instance", instance, pin)

    def endpoints(self):
        """(key, net) of every pin that ends a cone."""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if master in self.cells and not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    continue
                if SEQUENTIAL.match(master):
                    key = ("register", base_name(name), pin)
                else:
                    key = ("instance", name, pin)
                found[key] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


# SIMULATION
def source_value(key, mask):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS) & mask


def simulate(design, nets):
    mask = (1 << PATTERNS) - 1
    values = {}
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None or driver[0] == "port" or not design.is_combinational(driver[0]):
                master = None if driver is None or driver[0] == "port" else design.netlist.instances[driver[0]][0]
                function = design.cells.get(master, {}).get("outputs", {}).get(driver[1]) if master else None
                if function in ("0", "1"):
                    values[current] = 0 if function == "0" else mask
                else:
                    values[current] = source_value(design.source_key(current), mask)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = design.netlist.instances[instance]
            inputs = design.cells[master]["inputs"]
            missing = [pins[name] for name in inputs if name in pins and pins[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(liberty_expression(design.cells[master]["outputs"][pin]), master, "eval")
            scope = {name: values[pins[name]] if name in pins else 0 for name in inputs}
            scope["ZERO"] = 0
            scope["ONE"] = mask
            values[current] = eval(compiled[key], {}, scope) & mask
            stack.pop()
        return values[net]

    return {net: value(net) for net in nets}


def cone(design, net):
    """Combinational instances behind a net, up to the sources."""
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        driver = design.driver.get(current)
        if driver is None or driver[0] == "port" or not design.is_combinational(driver[0]):
            continue
        instance = driver[0]
        if instance in seen:
            continue
        seen.add(instance)
        found.append(instance)
        master, pins = design.netlist.instances[instance]
        for pin in design.cells[master]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    return found


def cone_registers(design, net):
    """Registers that the cone behind a net reads."""
    found = set()
    for instance in cone(design, net) + [None]:
        pins = design.netlist.instances[instance][1] if instance else {"": net}
        master = design.netlist.instances[instance][0] if instance else None
        for pin, source in pins.items():
            if master and pin not in design.cells[master]["inputs"]:
                continue
            key = design.source_key(source)
            if key[0] == "register":
                found.add(key[1])
    return found


# PATCH
def reference_register(design, register, pin):
    """An existing register whose pin shares the new register's net, the nearest by name first."""
    instance = design.registers[register]
    net = design.netlist.instances[instance][1][pin]
    candidates = []
    for other_instance, other_pin in design.loads.get(net, []):
        other = base_name(other_instance)
        if other_instance == instance or other_pin != pin or other not in design.known_registers:
            continue
        prefix = 0
        while prefix < min(len(other), len(register)) and other[prefix] == register[prefix]:
            prefix += 1
        candidates.append((-prefix, other))
    if not candidates:
        return None
    return sorted(candidates)[0][1]


# CHANGED ENDPOINTS
# Every endpoint of the new netlist is simulated on the same random values at the sources in
# both netlists. Endpoints whose values differ, those of new registers and those whose cone reads
# a new register get their new cone copied; the equivalence checks afterwards prove the result.
# Random values seldom reach a condition such as a new counter at its last value, so the last
# rule catches what the simulation misses.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", default=None)
    # a later ECO on an ECO's database needs names of its own
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    lef_pins = read_lef_pins(args.lef)
    old = Design(Netlist(args.old, lef_pins), cells, lef_pins)
    new = Design(Netlist(args.new, lef_pins), cells, lef_pins)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    dropped = sorted(set(old.registers) - set(new.registers))
    if dropped:
        raise SystemExit(f"registers of the old netlist are gone: {' '.join(dropped[:10])}")
    for key in old_endpoints:
        if key not in new_endpoints and key[0] != "register":
            raise SystemExit(f"endpoint {key} of the old netlist is gone")

    old_values = simulate(old, list(old_endpoints.values()))
    new_values = simulate(new, list(new_endpoints.values()))
    added = sorted(set(new.registers) - set(old.registers))
    new.known_registers = set(old.registers)

    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key[0] == "register" and key[1] in added:
            changed.append(key)
        elif key not in old_endpoints:
            raise SystemExit(f"new endpoint {key} on an existing object")
        elif old_values[old_endpoints[key]] != new_values[net]:
            changed.append(key)
        elif added and cone_registers(new, net) & set(added):
            changed.append(key)

    # Cones of the changed endpoints, and the pins of new registers that follow an existing one
    copied = []
    seen = set()
    for key in changed:
        if key[0] == "register" and key[1] in added and key[2] in ("CLK", "RESET_B"):
            continue
        for instance in cone(new, new_endpoints[key]):
            if instance not in seen:
                seen.add(instance)
                copied.append(instance)

    names = {}
    lines = []
    for index, instance in enumerate(sorted(copied)):
        names[instance] = f"{args.prefix}_cell_{index}"
    net_names = {}

    def net_reference(net):
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        if driver[0] in names:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"new {net_names[net]}"
        key = new.source_key(net)
        if key[0] == "port":
            return f"port {key[1]}"
        if key[0] == "register":
            prefix = "newreg" if key[1] in added else "register"
            return f"{prefix} {key[1]} {key[2]}"
        if key[0] == "instance":
            master = new.netlist.instances[key[1]][0]
            function = cells.get(master, {}).get("outputs", {}).get(key[2])
            if function in ("0", "1"):
                return f"tie {'high' if function == '1' else 'low'}"
            return f"instance {key[1]} {key[2]}"
        raise SystemExit(f"net {net} comes from nowhere known ({key})")

    for register in added:
        instance = new.registers[register]
        master = new.netlist.instances[instance][0]
        lines.append(f"register {register} {master} {instance}")
    for instance in sorted(copied, key=lambda name: names[name]):
        master = new.netlist.instances[instance][0]
        lines.append(f"cell {names[instance]} {master}")
    for instance in sorted(copied, key=lambda name: names[name]):
        master, pins = new.netlist.instances[instance]
        for pin, net in sorted(pins.items()):
            if pin in cells[master]["outputs"]:
                if net not in net_names:
                    net_names[net] = f"{args.prefix}_net_{len(net_names)}"
                lines.append(f"drive {names[instance]} {pin} {net_names[net]}")
            else:
                lines.append(f"connect {names[instance]} {pin} {net_reference(net)}")
    for key in changed:
        net = new_endpoints[key]
        if key[0] == "register" and key[1] in added and key[2] in ("CLK", "RESET_B", "SCE"):
            reference = reference_register(new, key[1], key[2])
            if reference is None:
                raise SystemExit(f"no existing register shares {key[1]} {key[2]}")
            lines.append(f"follow {key[1]} {key[2]} {reference}")
            continue
        kind = "newreg" if key[0] == "register" and key[1] in added else key[0]
        target = " ".join(str(part) for part in key[1:])
        lines.append(f"endpoint {kind} {target} {net_reference(net)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = [
        f"endpoints compared: {len(new_endpoints)}",
        f"endpoints changed: {len(changed)}",
        f"registers added: {len(added)}",
        f"cells copied: {len(copied)}",
        f"nets created: {len(net_names)}",
    ]
    summary += [f"changed: {' '.join(str(part) for part in key)}" for key in changed]
    text = "\n".join(summary) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write("\n".join(summary[:5]) + "\n")


if __name__ == "__main__":
    main()
