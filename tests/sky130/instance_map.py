#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SKY130_CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
IHP_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
LANE = "prach_lane"
CLOCK_PORTS = ("core_clk", "ring_clk")
GENERATOR = "tests/sky130/instance_map.py"

# MEMORY PORTS
# Select, write and read pins come with the level that enables them. A port without a read
# pin reads whenever it does not write.
Port = collections.namedtuple("Port", "name clock select select_on write write_on read read_on addr din dout")
SKY130_PORT0 = Port("0", "clk0", "csb0", 0, "web0", 0, None, None, "addr0", "din0", "dout0")
SKY130_PORT1 = Port("1", "clk1", "csb1", 0, None, None, None, None, "addr1", None, "dout1")
IHP_PORT_A = Port("A", "A_CLK", "A_MEN", 1, "A_WEN", 1, "A_REN", 1, "A_ADDR", "A_DIN", "A_DOUT")
IHP_PORT_B = Port("B", "B_CLK", "B_MEN", 1, "B_WEN", 1, "B_REN", 1, "B_ADDR", "B_DIN", "B_DOUT")
MACROS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": (SKY130_PORT0, SKY130_PORT1),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (IHP_PORT_A,),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (IHP_PORT_A, IHP_PORT_B),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (IHP_PORT_A,),
}
MACRO_SUFFIXES = ("u_macro", "u_macro_low", "u_macro_high")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")


class Failure(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self):
        self.kind = "logic"
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()


def read_liberty(path):
    cells = {}
    cell = pin = None
    cell_depth = pin_depth = 0
    depth = 0
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            cell_match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            pin_match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            attribute = re.match(r'(direction|clock|function)\s*:\s*"?([^";]*)"?', stripped)
            if cell_match:
                cell = cells[cell_match.group(1)] = Cell()
                cell_depth = depth
            elif cell is None:
                pass
            elif pin_match:
                pin = pin_match.group(1)
                pin_depth = depth
            elif re.match(r"ff(_bank)?\s*\(", stripped):
                cell.kind = "flop"
            elif re.match(r"latch\s*\(", stripped) and cell.kind == "logic":
                cell.kind = "latch"
            elif stripped.startswith("clock_gating_integrated_cell"):
                cell.kind = "clock gate"
            elif pin is not None and attribute and depth == pin_depth + 1:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "direction" and value == "input":
                    cell.inputs.add(pin)
                elif key == "direction" and value == "output":
                    cell.outputs.setdefault(pin, None)
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "function":
                    cell.outputs[pin] = value
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise Failure(f"no cells in {path}")
    for cell in cells.values():
        if cell.kind == "logic" and not cell.inputs and set(cell.outputs.values()) <= {"0", "1"}:
            cell.kind = "tie"
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.constant = {}
        self.read()
        self.connect()

    def read(self):
        with open(self.path) as text:
            body = text.read()
        body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S)
        body = re.sub(r"//[^\n]*", " ", body)
        modules = re.findall(r"\bmodule\s+(\w+)", body)
        if len(modules) != 1:
            raise Failure(f"{self.path}: {len(modules)} modules, expected one")
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith("module") or statement.startswith("wire"):
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                self.read_ports(keyword, statement)
            elif keyword == "assign":
                raise Failure(f"{self.path}: assign is not read: {statement[:80]}")
            else:
                self.read_instance(statement)

    def read_ports(self, direction, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        for name in (name.strip() for name in match.group(3).split(",")):
            if match.group(1) is None:
                self.ports[name] = direction
                continue
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def read_instance(self, statement):
        tokens = [next(value for value in match.groups() if value is not None)
                  for match in TOKEN.finditer(statement)]
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Failure(f"{self.path}: statement not read: {statement[:100]}")
        name = tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Failure(f"{self.path}: connection of {name} not read: {' '.join(tokens[position:position + 6])}")
            close = tokens.index(")", position + 3)
            nets = []
            for token in tokens[position + 3:close]:
                if token not in "{},":
                    nets.extend(expand(token))
            pins[tokens[position + 1]] = nets
            position = close + 1
        self.instances[name] = (tokens[0], pins)

    def kind(self, cell):
        if cell in MACROS:
            return "macro"
        if cell == LANE:
            return "lane"
        if cell not in self.cells:
            raise Failure(f"{self.path}: cell {cell} is in no library")
        return self.cells[cell].kind

    def is_output(self, cell, pin):
        if cell in MACROS:
            return pin in {port.dout for port in MACROS[cell]}
        return pin in self.cells[cell].outputs

    def connect(self):
        for name, (cell, pins) in self.instances.items():
            kind = self.kind(cell)
            if kind == "lane":
                continue
            for pin, nets in pins.items():
                output = self.is_output(cell, pin)
                for bit, net in enumerate(nets):
                    if net.startswith("1'b"):
                        self.constant[net] = int(net[3])
                    if not output:
                        self.sinks[net].append((name, pin, bit))
                        continue
                    self.driver[net] = (name, pin)
                    if kind == "tie":
                        self.constant[net] = int(self.cells[cell].outputs[pin])

    def connect_lanes(self, lane_ports):
        for name, (cell, pins) in self.instances.items():
            if cell != LANE:
                continue
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if lane_ports.get(pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin, bit))

    def count(self):
        counts = collections.Counter()
        for cell, _ in self.instances.values():
            kind = self.kind(cell)
            counts[kind] += 1
            if kind != "lane":
                counts["cells"] += 1
        return counts

    def registers(self, prefix=""):
        return {prefix + register_name(name) for name, (cell, _) in self.instances.items()
                if self.kind(cell) in ("flop", "latch")}


def expand(token):
    match = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)", token)
    if not match:
        return [token]
    value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(match.group(1))))]


def register_name(name):
    return name.split("$")[0]


def wrapper_name(name):
    parts = name.split(".")
    if parts[-1] not in MACRO_SUFFIXES:
        raise Failure(f"macro {name} is not inside a memory wrapper")
    return ".".join(parts[:-1])


# CLOCK NETWORK
class ClockTrace:
    def __init__(self, netlist, roots):
        self.gates = {}
        self.path_cells = {}
        self.registers = collections.Counter()
        self.macros = {}
        self.lane_pins = {}
        reached = set()
        seen = set()
        queue = collections.deque(roots.items())
        while queue:
            net, source = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, _ in netlist.sinks.get(net, []):
                cell, pins = netlist.instances[name]
                kind = netlist.kind(cell)
                if kind == "lane":
                    self.lane_pins[(name, pin)] = source
                    continue
                if kind == "macro":
                    if pin not in {port.clock for port in MACROS[cell]}:
                        raise Failure(f"{netlist.path}: clock from {source} reaches pin {pin} of {name}")
                    self.macros.setdefault(name, set()).add(source)
                    reached.add(name)
                    continue
                library = netlist.cells[cell]
                if kind in ("flop", "latch", "clock gate") and pin not in library.clock_pins:
                    raise Failure(f"{netlist.path}: clock from {source} reaches pin {pin} of {name}")
                reached.add(name)
                if kind in ("flop", "latch"):
                    self.registers[source] += 1
                    continue
                if kind == "clock gate":
                    self.gates[name] = (cell, source)
                    downstream = name
                else:
                    self.path_cells[name] = (cell, source)
                    downstream = source
                for output in library.outputs:
                    queue.extend((out, downstream) for out in pins.get(output, []))
        self.unreached = sorted(name for name, (cell, _) in netlist.instances.items()
                                if netlist.kind(cell) in ("flop", "latch", "clock gate", "macro")
                                and name not in reached)

    def add_lane(self, lane, trace):
        def source_of(source):
            return self.lane_pins.get((lane, source), f"{lane}.{source}")

        for name, (cell, source) in trace.gates.items():
            self.gates[f"{lane}.{name}"] = (cell, source_of(source))
        for name, (cell, source) in trace.path_cells.items():
            self.path_cells[f"{lane}.{name}"] = (cell, source_of(source))
        for source, count in trace.registers.items():
            self.registers[source_of(source)] += count
        for name, sources in trace.macros.items():
            self.macros[f"{lane}.{name}"] = {source_of(source) for source in sources}
        self.unreached += [f"{lane}.{name}" for name in trace.unreached]


# MEMORIES
def source_registers(netlist, net, prefix):
    """Registers, memory outputs and constants at the start of a net's logic cone."""
    sources = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.constant:
            sources.add(f"constant {netlist.constant[net]}")
            continue
        if net not in netlist.driver:
            if net in netlist.ports and not prefix:
                sources.add(net)
                continue
            return None
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        kind = netlist.kind(cell)
        if kind in ("flop", "latch"):
            sources.add(prefix + register_name(name))
        elif kind == "macro":
            bit = len(pins[pin]) - 1 - pins[pin].index(net)
            sources.add(f"{prefix}{wrapper_name(name)}.{pin}[{bit}]")
        elif kind == "logic":
            for input_pin in netlist.cells[cell].inputs:
                stack.extend(pins.get(input_pin, []))
        else:
            return None
    return frozenset(sources)


def capture_registers(netlist, net, prefix):
    names = set()
    for name, _, _ in netlist.sinks.get(net, []):
        if netlist.kind(netlist.instances[name][0]) not in ("flop", "latch"):
            return None
        names.add(prefix + register_name(name))
    return frozenset(names)


def port_use(netlist, pins, port):
    def tied(pin):
        values = {netlist.constant.get(net) for net in pins.get(pin, [])}
        return values.pop() if len(values) == 1 else None

    if tied(port.select) == 1 - port.select_on or tied(port.clock) is not None:
        return None
    writes = port.write is not None and tied(port.write) != 1 - port.write_on
    if port.read is not None:
        reads = tied(port.read) != 1 - port.read_on
    else:
        reads = port.write is None or tied(port.write) != port.write_on
    if reads and not any(netlist.sinks.get(net) for net in pins[port.dout]):
        reads = False
    if reads and writes:
        return "read/write"
    if writes:
        return "write"
    return "read" if reads else None


def memory_view(netlist, name, prefix):
    cell, pins = netlist.instances[name]
    view = {"cell": cell, "uses": [], "words": 0, "written": [], "read": []}
    used = set()
    for port in MACROS[cell]:
        use = port_use(netlist, pins, port)
        if use is None:
            continue
        view["uses"].append(f"{port.name} {use}")
        address = [net for net in pins[port.addr] if net not in netlist.constant]
        view["words"] = max(view["words"], 2 ** len(address))
        if "write" in use:
            din = list(reversed(pins[port.din]))
            view["written"] = [source_registers(netlist, net, prefix) for net in din]
            used |= {bit for bit, net in enumerate(din) if net not in netlist.constant}
        if "read" in use:
            dout = list(reversed(pins[port.dout]))
            view["read"] = [capture_registers(netlist, net, prefix) for net in dout]
            used |= {bit for bit, net in enumerate(dout) if netlist.sinks.get(net)}
    view["bits"] = len(used)
    return view


def memories(netlist, prefix=""):
    groups = collections.defaultdict(list)
    for name, (cell, _) in netlist.instances.items():
        if cell in MACROS:
            groups[prefix + wrapper_name(name)].append(name)
    wrappers = {}
    for wrapper, names in groups.items():
        names.sort(key=lambda name: MACRO_SUFFIXES.index(name.split(".")[-1]))
        views = [memory_view(netlist, name, prefix) for name in names]
        words = {view["words"] for view in views}
        wrappers[wrapper] = {
            "names": [prefix + name for name in names],
            "cell": views[0]["cell"],
            "macros": len(views),
            "uses": sorted({use for view in views for use in view["uses"]}),
            "words": words.pop() if len(words) == 1 else None,
            "bits": sum(view["bits"] for view in views),
            "written": [bit for view in views for bit in view["written"]],
            "read": [bit for view in views for bit in view["read"]],
        }
    return wrappers


def compare_bits(left, right):
    checked = 0
    differ = []
    for bit, (one, other) in enumerate(zip(left, right)):
        if one is None or other is None:
            continue
        checked += 1
        if one != other:
            differ.append(bit)
    if len(left) != len(right):
        differ.append(min(len(left), len(right)))
    return checked, differ


# DOCUMENT
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def count_row(label, counts):
    other = counts["cells"] - counts["flop"] - counts["latch"] - counts["clock gate"] - counts["macro"]
    return (label, counts["cells"], counts["flop"], counts["latch"], counts["clock gate"], counts["macro"], other)


def main():
    parser = argparse.ArgumentParser(description="Map the sky130 SRAM and clock-cell instances onto IHP.")
    parser.add_argument("--ihp-top", default="build/shorebird_prach/synth.v")
    parser.add_argument("--ihp-lane", default="build/prach_lane/synth.v")
    parser.add_argument("--sky130-top", default="build/sky130/shorebird_prach/synth.v")
    parser.add_argument("--sky130-lane", default="build/sky130/prach_lane/synth.v")
    parser.add_argument("--output", default="doc/instance_map.rst")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    sky130_cells = read_liberty(os.path.join(pdk, SKY130_CELLS))
    ihp_cells = read_liberty(os.path.join(pdk, IHP_CELLS))
    failures = []

    # NETLISTS
    ihp_lane = Netlist(arguments.ihp_lane, ihp_cells)
    ihp_top = Netlist(arguments.ihp_top, ihp_cells)
    lane_ports = {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ihp_lane.ports.items()}
    ihp_top.connect_lanes(lane_ports)
    sky130_top = Netlist(arguments.sky130_top, sky130_cells)
    sky130_lane = Netlist(arguments.sky130_lane, sky130_cells)
    lanes = sorted(name for name, (cell, _) in ihp_top.instances.items() if cell == LANE)
    if not lanes:
        raise Failure(f"{arguments.ihp_top}: no {LANE} instance")
    if any(cell == LANE for cell, _ in sky130_top.instances.values()):
        raise Failure(f"{arguments.sky130_top}: the lanes are not flattened in")

    # CLOCK CELLS
    sky130_clocks = ClockTrace(sky130_top, {port: port for port in CLOCK_PORTS if port in sky130_top.ports})
    ihp_clocks = ClockTrace(ihp_top, {port: port for port in CLOCK_PORTS if port in ihp_top.ports})
    lane_clock_pins = {pin for _, pin in ihp_clocks.lane_pins}
    lane_clocks = ClockTrace(ihp_lane, {pin: pin for pin in lane_clock_pins})
    for lane in lanes:
        ihp_clocks.add_lane(lane, lane_clocks)
    for side, trace in (("sky130", sky130_clocks), ("IHP", ihp_clocks)):
        if trace.unreached:
            failures.append(f"{side}: {len(trace.unreached)} registers, gates or SRAMs get no clock from "
                            f"{' or '.join(CLOCK_PORTS)}, such as {trace.unreached[0]}")

    gate_rows = []
    for name in sorted(set(sky130_clocks.gates) | set(ihp_clocks.gates)):
        if name not in sky130_clocks.gates or name not in ihp_clocks.gates:
            side = "sky130" if name in sky130_clocks.gates else "IHP"
            failures.append(f"clock gate {name} is only in the {side} netlist")
            continue
        sky130_cell, sky130_source = sky130_clocks.gates[name]
        ihp_cell, ihp_source = ihp_clocks.gates[name]
        if sky130_source != ihp_source:
            failures.append(f"clock gate {name} is clocked from {sky130_source} on sky130, {ihp_source} on IHP")
        gate_rows.append((name, sky130_cell, ihp_cell, sky130_source,
                          sky130_clocks.registers[name], ihp_clocks.registers[name]))
    path_rows = []
    for name in sorted(set(sky130_clocks.path_cells) | set(ihp_clocks.path_cells)):
        if name not in sky130_clocks.path_cells or name not in ihp_clocks.path_cells:
            side = "sky130" if name in sky130_clocks.path_cells else "IHP"
            failures.append(f"clock-path cell {name} is only in the {side} netlist")
            continue
        path_rows.append((name, sky130_clocks.path_cells[name][0], ihp_clocks.path_cells[name][0],
                          sky130_clocks.path_cells[name][1]))
    roots = sorted(source for source in set(sky130_clocks.registers) | set(ihp_clocks.registers)
                   if source in CLOCK_PORTS)
    root_rows = [(root, sky130_clocks.registers[root], ihp_clocks.registers[root]) for root in roots]

    # SRAMS
    sky130_memories = memories(sky130_top)
    ihp_memories = memories(ihp_top)
    for lane in lanes:
        ihp_memories.update(memories(ihp_lane, lane + "."))
    memory_rows = []
    for wrapper in sorted(set(sky130_memories) | set(ihp_memories)):
        if wrapper not in sky130_memories or wrapper not in ihp_memories:
            side = "sky130" if wrapper in sky130_memories else "IHP"
            failures.append(f"memory {wrapper} is only in the {side} netlist")
            continue
        sky130_memory, ihp_memory = sky130_memories[wrapper], ihp_memories[wrapper]
        for what in ("words", "bits"):
            if sky130_memory[what] is None or sky130_memory[what] != ihp_memory[what]:
                failures.append(f"memory {wrapper}: {sky130_memory[what]} {what} on sky130, "
                                f"{ihp_memory[what]} on IHP")
        checked = 0
        for what in ("written", "read"):
            count, differ = compare_bits(sky130_memory[what], ihp_memory[what])
            checked += count
            if differ:
                failures.append(f"memory {wrapper}: {what} bit {differ[0]} comes from other signals on "
                                f"each side ({len(differ)} bits differ)")
        sky130_sources = set().union(*(sky130_clocks.macros.get(name, set()) for name in sky130_memory["names"]))
        ihp_sources = set().union(*(ihp_clocks.macros.get(name, set()) for name in ihp_memory["names"]))
        if sky130_sources != ihp_sources:
            failures.append(f"memory {wrapper} is clocked from {sorted(sky130_sources)} on sky130, "
                            f"{sorted(ihp_sources)} on IHP")
        memory_rows.append((
            wrapper,
            ihp_memory["cell"], ", ".join(ihp_memory["uses"]), f"{ihp_memory['words']} x {ihp_memory['bits']}",
            f"{sky130_memory['macros']} x {sky130_memory['cell']}", ", ".join(sky130_memory["uses"]),
            f"{sky130_memory['words']} x {sky130_memory['bits']}",
            f"{checked} of {len(sky130_memory['written']) + len(sky130_memory['read'])}",
            ", ".join(sorted(sky130_sources))))

    # REGISTERS AND CELL COUNTS
    sky130_names = sky130_top.registers()
    ihp_names = ihp_top.registers()
    for lane in lanes:
        ihp_names |= ihp_lane.registers(lane + ".")
    one_side_rows = [(name, "sky130") for name in sorted(sky130_names - ihp_names)]
    one_side_rows += [(name, "IHP") for name in sorted(ihp_names - sky130_names)]

    ihp_lane_counts = ihp_lane.count()
    ihp_top_counts = ihp_top.count()
    ihp_counts = collections.Counter(ihp_top_counts)
    for kind, count in ihp_lane_counts.items():
        ihp_counts[kind] += count * len(lanes)
    count_rows = [
        count_row(f"IHP, {LANE}", ihp_lane_counts),
        count_row("IHP, top without the lanes", ihp_top_counts),
        count_row(f"IHP, whole design (top and {len(lanes)} lanes)", ihp_counts),
        count_row(f"sky130, {LANE}", sky130_lane.count()),
        count_row("sky130, whole design (lanes flattened)", sky130_top.count()),
    ]

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"FAIL: {len(failures)} problems, {arguments.output} is not written")
        return 1

    # WRITE
    ihp_macros = sum(memory["macros"] for memory in ihp_memories.values())
    sky130_macros = sum(memory["macros"] for memory in sky130_memories.values())
    gates_differ = sum(1 for row in gate_rows if row[4] != row[5])
    ihp_bits = sum(memory["words"] * memory["bits"] for memory in ihp_memories.values())
    sky130_bits = sum(memory["words"] * memory["bits"] for memory in sky130_memories.values())
    lines = [
        f".. Generated by {GENERATOR} from the synthesized netlists. Do not edit.",
        "",
        "sky130 to IHP instance map",
        "==========================",
        "",
        "Both kits are synthesized from one RTL tree, so every memory and clock cell keeps",
        "its hierarchical name, and each sky130 instance is matched to the IHP instance of",
        f"the same name. The sky130 netlist of ``shorebird_prach`` has the lanes flattened in.",
        f"On IHP the top is synthesized with ``{LANE}`` as a black box, and the names inside",
        f"a lane are those of the ``{LANE}`` netlist under the lane's instance name.",
        "",
        "Memories",
        "--------",
        "",
        f"The {len(memory_rows)} memory wrappers hold {ihp_macros} IHP macros and {sky130_macros} sky130 macros.",
        f"They use {ihp_bits:,} bits on IHP and {sky130_bits:,} on sky130.",
        "",
        "Words are counted from the address bits that are not tied, and bits from the data",
        "bits that are written or read. A written bit is known by the registers, memory",
        "outputs and constants that its logic starts from, and a read bit by the registers",
        "that capture it. The column of matched bits counts the bits known on both sides,",
        "and each of them is the same on both sides, or this map is not written. Address",
        "bits are counted, not matched.",
        "",
    ]
    lines += table(("instance", "IHP macro", "IHP ports", "IHP words x bits", "sky130 macros", "sky130 ports",
                    "sky130 words x bits", "bits matched", "clock"), memory_rows)
    lines += [
        "",
        "Clock gates",
        "-----------",
        "",
        f"Both netlists hold {len(gate_rows)} clock gates, all from the ``clock_gate`` wrapper, and each",
        "gate takes its clock from the same source on both sides. The last two columns count",
        "the registers that each gate clocks.",
        "",
    ]
    lines += table(("instance", "sky130 cell", "IHP cell", "clock", "sky130 registers", "IHP registers"),
                   gate_rows)
    if gates_differ:
        lines += ["", f"The register counts differ at {gates_differ} gates. The registers that only one",
                  "netlist holds are listed below the cell counts."]
    lines += ["", "Registers clocked straight from a clock pin:", ""]
    lines += table(("clock", "sky130 registers", "IHP registers"), root_rows)
    lines += ["", "Other clock cells", "-----------------", ""]
    if path_rows:
        lines += table(("instance", "sky130 cell", "IHP cell", "clock"), path_rows)
    else:
        lines += ["No buffer, inverter or multiplexer lies on a clock path in either synthesized",
                  "netlist. The clock trees are built in layout."]
    lines += [
        "",
        "Cell counts",
        "-----------",
        "",
        "Cells are the instances of a netlist, SRAM macros included. Latches do not include",
        "the latch inside each clock gate.",
        "",
    ]
    lines += table(("netlist", "cells", "flip-flops", "latches", "clock gates", "SRAMs", "other"), count_rows)
    lines += ["", "Registers that only one netlist holds:", ""]
    if one_side_rows:
        lines += table(("register", "netlist"), one_side_rows)
    else:
        lines += ["None."]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"{len(memory_rows)} memories ({ihp_macros} IHP and {sky130_macros} sky130 macros), "
          f"{len(gate_rows)} clock gates and {len(path_rows)} other clock cells matched")
    for row in count_rows:
        print("  ".join(str(value) for value in row))
    print(f"{len(one_side_rows)} registers in one netlist only; wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
