"""Usage: openroad -python boundary_hops.py TOP_DEF LANE_LEF (the top's routed DEF)"""
import os
import sys

from openroad import Design, Tech

LANE = "prach_lane"
FLOW_ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(message):
    print(f"HOPS FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: boundary_hops.py TOP_DEF LANE_LEF")
top_def, lane_lef = sys.argv[1:]
for path in (top_def, lane_lef):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# DESIGN
tech = Tech()
design = Design(tech)
design.evalTclString(f"""
source {FLOW_ROOT}/flow/lib/kit.tcl
foreach lef [kit_lef_files] {{ read_lef $lef }}
read_lef {lane_lef}
foreach lib [kit_liberty_files slow] {{ read_liberty $lib }}
read_def {top_def}
""")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# CELL KINDS
# Buffers and inverters are passed through. Any other cell with a pin that clocks a register
# ends a trace as a register, a clock gate as a gate, and the rest as logic. Antenna diodes
# (no output) are no end.
buffers = set(design.evalTclString("""
set names {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { lappend names [get_name $cell] }
}
set names
""").split())
registers = set(design.evalTclString("""
set names {}
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -quiet */[get_name $cell]/*] {
    if {[get_property $pin is_register_clock]} { lappend names [get_name $cell]; break }
  }
}
set names
""").split())
gates = set(design.evalTclString("""
set names {}
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -quiet */[get_name $cell]/*] {
    if {[get_property $pin is_clock]} { lappend names [get_name $cell]; break }
  }
}
set names
""").split()) - registers
if not buffers or not registers:
    fail("no buffer or register cells in the Liberty files")


def cell_kind(inst):
    master = inst.getMaster()
    if master.getName() == LANE:
        return "lane"
    if master.getName() in buffers:
        return "buffer"
    if master.getName() in registers:
        return "register"
    if master.getName() in gates:
        return "gate"
    if not any(mterm.getIoType() == "OUTPUT" for mterm in master.getMTerms()):
        return "diode"
    return "logic"


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def length(net):
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            return 0
        fail(f"net {net.getName()} has no routed wire")
    return wire.getLength()


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def trace_input(net):
    """Back from a lane input through buffers to the driving cell or port."""
    wire, passed = length(net), 0
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if not drivers:
            ports = list(net.getBTerms())
            if not ports:
                fail(f"net {net.getName()} has no driver")
            return [(ports[0].getName(), "port", passed, centre(ports[0].getBBox()), wire)]
        driver = drivers[0]
        kind = cell_kind(driver.getInst())
        if kind != "buffer":
            return [(pin_name(driver), kind, passed, centre(driver.getBBox()), wire)]
        inputs = [iterm for iterm in driver.getInst().getITerms()
                  if iterm.getIoType() == "INPUT" and iterm.getNet() is not None]
        if len(inputs) != 1:
            fail(f"buffer {driver.getInst().getName()} has {len(inputs)} connected inputs")
        net = inputs[0].getNet()
        wire += length(net)
        passed += 1


def trace_output(lane, net):
    """Forward from a lane output through buffers to every load and port."""
    ends = []
    front = [(net, length(net), 0)]
    while front:
        following = []
        for net, wire, passed in front:
            for load in net.getITerms():
                if load.getIoType() != "INPUT" or load.getInst().getName() == lane.getName():
                    continue
                kind = cell_kind(load.getInst())
                if kind == "diode":
                    continue
                if kind != "buffer":
                    ends.append((pin_name(load), kind, passed, centre(load.getBBox()), wire))
                    continue
                for output in load.getInst().getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        following.append((output.getNet(), wire + length(output.getNet()), passed + 1))
            for port in net.getBTerms():
                ends.append((port.getName(), "port", passed, centre(port.getBBox()), wire))
        front = following
    return ends


# TRACE
# Each end of a lane pin's connection gets the routed length of the nets on the way and its
# Manhattan distance from the lane pin.
lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE]
if len(lanes) != 4:
    fail(f"expected four lanes, found {len(lanes)}")
count = 0
for lane in sorted(lanes, key=lambda inst: inst.getName()):
    for iterm in lane.getITerms():
        mterm = iterm.getMTerm()
        port = mterm.getName()
        if mterm.getSigType() not in ("SIGNAL", "CLOCK") or port == "core_clk":
            continue
        direction = iterm.getIoType().lower()
        net = iterm.getNet()
        if net is None:
            print(f"HOP {lane.getName()} {port} {direction} - open 0 0.0 0.0")
            continue
        x0, y0 = centre(iterm.getBBox())
        ends = trace_input(net) if direction == "input" else trace_output(lane, net)
        # The top leaves some lane outputs without a load.
        if not ends and direction == "output" and len(net.getITerms()) + len(net.getBTerms()) == 1:
            ends = [("-", "unloaded", 0, (x0, y0), 0)]
        if not ends:
            fail(f"{lane.getName()}/{port} reaches no cell or port")
        for name, kind, passed, (x, y), wire in ends:
            distance = (abs(x - x0) + abs(y - y0)) / dbu
            print(f"HOP {lane.getName()} {port} {direction} {name} {kind} {passed} {distance:.1f} {wire / dbu:.1f}")
            count += 1
print(f"HOPS DONE {count} ends")
