# Isernia-ECC floorplan and scan check

import os
import re
import sys

import odb

results = os.environ["RESULTS_DIR"]
placed_path = os.environ.get("CHECK_ODB", os.path.join(results, "3_2_scan_stitch.odb"))
start_path = os.environ.get("CHECK_START_ODB", os.path.join(results, "2_2_floorplan.odb"))
failures = []


def report(name, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
    if not ok:
        failures.append(name)


def load(path):
    print(f"Reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.corners = (x0, y0, x1, y1)

    def xMin(self):
        return self.corners[0]

    def yMin(self):
        return self.corners[1]

    def xMax(self):
        return self.corners[2]

    def yMax(self):
        return self.corners[3]


def rect(box):
    return Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def contains(outer, inner, slack=2):
    return (outer.xMin() <= inner.xMin() + slack and outer.yMin() <= inner.yMin() + slack
            and outer.xMax() >= inner.xMax() - slack and outer.yMax() >= inner.yMax() - slack)


def outline(block):
    die = block.getDieArea()
    return die.xMax(), die.yMax()


block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
width, height = outline(block)
corner_x, corner_y = width // 2, height // 2
margin = int(1.08 * dbu)
halo = int(3.0 * dbu)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def in_notch(box):
    return box.xMax() > corner_x and box.yMax() > corner_y


# Start utilization
start = load(start_path)
cell_area = 0
macro_area = 0
halo_area = 0
for inst in start.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
        halo_area += (master.getWidth() + 2 * halo) * (master.getHeight() + 2 * halo) - area
    elif not master.getName().startswith("TAPCELL"):
        cell_area += area
core_area = (width - 2 * margin) * (height // 2 - 2 * margin) + (width // 2 - 2 * margin) * (height // 2)
utilization = 100.0 * cell_area / (core_area - macro_area - halo_area)
report("start utilization", 46.0 <= utilization <= 48.0, f"{utilization:.1f}% of the free area, target 48%")

# Macros: legal, on track, oriented with pins towards the logic
rules = {
    "fakeram7_64x256": "MY", "fakeram7_64x28": "MY",
    "fakeram7_128x64": "R0", "fakeram7_256x32": "R0",
}
mark_tables = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"),
                     key=lambda inst: inst.getBBox().xMin())
for inst in macros:
    name = inst.getName()
    master = inst.getMaster().getName()
    box = rect(inst.getBBox())
    orient = inst.getOrient()
    expected = rules.get(master)
    if inst in mark_tables[1:]:
        expected = "MY"
    legal = (inst.getPlacementStatus() in ("FIRM", "LOCKED")
             and box.xMin() >= margin and box.yMin() >= margin
             and box.xMax() <= width - margin and box.yMax() <= height - margin
             and not in_notch(Box(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
             and inst.getLocation()[1] % 48 == 0)
    report(f"macro {name} legal", legal, f"{master} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    if master in ("fakeram7_64x256", "fakeram7_64x28"):
        place_ok = box.xMax() < width // 4
    elif master == "fakeram7_128x64":
        place_ok = box.xMax() >= corner_x - margin - halo - dbu and box.xMax() <= corner_x and box.yMin() >= corner_y - margin
    else:
        place_ok = box.xMin() >= corner_x and box.yMax() >= corner_y - margin - halo - dbu and box.yMax() <= corner_y
    report(f"macro {name} orientation and place", orient == expected and place_ok, f"{orient}")
for index, first in enumerate(macros):
    outer = rect(first.getBBox())
    grown = Box(outer.xMin() - 2 * halo, outer.yMin() - 2 * halo, outer.xMax() + 2 * halo, outer.yMax() + 2 * halo)
    for second in macros[index + 1:]:
        if overlaps(grown, rect(second.getBBox())):
            report(f"macro halos {first.getName()} {second.getName()}", False, "halos overlap")

# Keep-outs: no rows or cells in halos or the notch
zones = []
for inst in macros:
    box = rect(inst.getBBox())
    zones.append(Box(box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1))
bad_rows = [row.getName() for row in block.getRows()
            if in_notch(row.getBBox()) or any(overlaps(zone, row.getBBox()) for zone in zones)]
report("rows outside halos and notch", not bad_rows, f"{len(bad_rows)} rows inside")
bad_cells = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = rect(inst.getBBox())
    if in_notch(box) or any(overlaps(zone, box) for zone in zones):
        bad_cells.append(inst.getName())
report("cells outside halos and notch", not bad_cells, f"{len(bad_cells)} cells inside" + (f", first {bad_cells[0]}" if bad_cells else ""))
notch = Box(corner_x, corner_y, width, height)
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if contains(rect(obstruction.getBBox()), notch)}
routing_layers = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
report("notch blocked on every routing layer", routing_layers <= blocked, ",".join(sorted(routing_layers - blocked)))
supply_in_notch = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if min(box.xMax(), width) > max(box.xMin(), corner_x) and min(box.yMax(), height) > max(box.yMin(), corner_y):
                    supply_in_notch += 1
report("no supply metal in the notch", supply_in_notch == 0, f"{supply_in_notch} shapes")

# Pins by interface and edge
edges = [
    (r"^rr_", "south", "M5"), (r"^(pr|sw)_", "south", "M7"), (r"^cl_", "north", "M5"),
    (r"^mh_", "notch", "M5"), (r"^(rg_|scan_|core_clk$|reg_clk$|core_rst_n$|reg_rst_n$)", "west", "M6"),
]
positions = {}
wrong = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        wrong.append(f"{name} unplaced")
        continue
    box = pins[0].getBoxes()[0]
    positions[name] = box
    side = ("south" if box.yMin() == 0 else "north" if box.yMax() == height else "west" if box.xMin() == 0
            else "notch" if box.yMax() == corner_y and box.xMin() >= corner_x else "inside")
    for pattern, edge, layer in edges:
        if re.match(pattern, name):
            if side != edge or box.getTechLayer().getName() != layer:
                wrong.append(f"{name} on {side} {box.getTechLayer().getName()}")
            if edge == "north" and box.xMax() > corner_x:
                wrong.append(f"{name} beyond the west half")
            break
    else:
        wrong.append(f"{name} has no rule")
report("pin sides and layers", not wrong, "; ".join(wrong[:5]))
# Output pins clear of macro shadows
# A macro whose halo lies within 5 um of an edge leaves no row for a buffer at the pins it faces.
reach = int(5.0 * dbu)
halo_boxes = [Box(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
              for box in (rect(inst.getBBox()) for inst in macros)]


def shadow_of(box, side):
    middle_x = (box.xMin() + box.xMax()) / 2
    middle_y = (box.yMin() + box.yMax()) / 2
    for inst, zone in zip(macros, halo_boxes):
        if side == "west":
            near = zone.xMin() - margin < reach and zone.yMin() <= middle_y <= zone.yMax()
        elif side == "south":
            near = zone.yMin() - margin < reach and zone.xMin() <= middle_x <= zone.xMax()
        elif side == "north":
            near = height - margin - zone.yMax() < reach and zone.xMin() <= middle_x <= zone.xMax()
        else:
            near = corner_y - margin - zone.yMax() < reach and zone.xMin() <= middle_x <= zone.xMax()
        if near:
            return inst.getName()
    return None


shadowed = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if name not in positions or bterm.getIoType() != "OUTPUT":
        continue
    box = positions[name]
    side = ("south" if box.yMin() == 0 else "north" if box.yMax() == height else "west" if box.xMin() == 0
            else "notch")
    macro = shadow_of(box, side)
    if macro:
        shadowed.append(f"{name} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) behind {macro}")
report("output pins clear of macro shadows", not shadowed,
       f"{len(shadowed)} in a shadow" + (f", first {shadowed[0]}" if shadowed else ""))
clock_y = (positions["core_clk"].yMin() + positions["core_clk"].yMax()) / 2
report("core_clk at mid height", abs(clock_y - corner_y) <= 2 * dbu, f"y {clock_y / dbu:.3f}")
for bus, count in (("rr_data", 640), ("cl_data", 512)):
    xs = [positions[f"{bus}[{bit}]"].xMin() for bit in range(count)]
    report(f"{bus} in bit order", all(a < b for a, b in zip(xs, xs[1:])))
report("rr_data codewords split at the middle",
       positions["rr_data[319]"].xMax() < corner_x < positions["rr_data[320]"].xMin())

# Routing layers
report("signal routing layers M2 to M7",
       os.environ.get("MIN_ROUTING_LAYER") == "M2" and os.environ.get("MAX_ROUTING_LAYER") == "M7",
       f"{os.environ.get('MIN_ROUTING_LAYER')} to {os.environ.get('MAX_ROUTING_LAYER')}")
high_signal = [name for name, box in positions.items() if box.getTechLayer().getRoutingLevel() > 7]
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 7:
                high_signal.append(net.getName())
                break
report("no signal on M8 or M9", not high_signal, ", ".join(high_signal[:5]))
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
report("supply straps up to M9", {"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= supply_layers, ",".join(sorted(supply_layers)))


# Scan chains
def through_buffers(net, forward):
    """Nets reached from a net through buffers and inverters, forward to loads or back to the driver."""
    found = [net]
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                continue
            if forward and iterm.isInputSignal():
                nxt = inst.findITerm("Y").getNet()
            elif not forward and iterm.isOutputSignal():
                nxt = inst.findITerm("A").getNet()
            else:
                continue
            if nxt is not None and nxt not in found:
                found.append(nxt)
                frontier.append(nxt)
    return found


clock_cache = {}


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    key = net.getName() if net is not None else None
    if key not in clock_cache:
        clock_cache[key] = clock_root(net)
    return clock_cache[key]


def clock_root(net):
    while net is not None:
        for reached in through_buffers(net, False):
            for bterm in reached.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
        gate = None
        for reached in through_buffers(net, False):
            for iterm in reached.getITerms():
                if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("ICG"):
                    gate = iterm.getInst()
        if gate is None:
            return None
        net = gate.findITerm("CLK").getNet()
    return None


def next_in_chain(net):
    scan_inputs = []
    ports = []
    for reached in through_buffers(net, True):
        scan_inputs += [iterm for iterm in reached.getITerms()
                        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"]
        ports += [bterm.getName() for bterm in reached.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return scan_inputs, ports


def foreign_input(inst, clocks):
    for reached in through_buffers(inst.findITerm("D").getNet(), False):
        for bterm in reached.getBTerms():
            if bterm.getName() in ("core_rst_n", "reg_rst_n"):
                return True
        for iterm in reached.getITerms():
            source = iterm.getInst()
            if iterm.isOutputSignal() and source in clocks and clocks[source] != clocks[inst]:
                return True
    return False


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
clocks = {inst: clock_of(inst) for inst in flops}
seen = set()
for chain in range(16):
    expected = "reg_clk" if chain == 15 else "core_clk"
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    members = []
    problem = ""
    net = scan_in.getNet() if scan_in is not None else None
    while net is not None:
        scan_inputs, ports = next_in_chain(net)
        if f"scan_out[{chain}]" in ports and not scan_inputs:
            break
        if len(scan_inputs) != 1:
            problem = f"{len(scan_inputs)} scan inputs after {members[-1].getName() if members else 'scan_in'}"
            break
        flop = scan_inputs[0].getInst()
        if flop in seen:
            problem = f"{flop.getName()} twice"
            break
        seen.add(flop)
        members.append(flop)
        net = flop.findITerm("QN").getNet()
    else:
        problem = "chain is open"
    if not problem and not members:
        problem = "empty chain"
    if not problem and any(clocks[flop] != expected for flop in members):
        problem = f"flops off {expected}"
    if not problem and foreign_input(members[-1], clocks):
        problem = f"ends on synchronizer stage {members[-1].getName()}"
    report(f"scan chain {chain}", not problem, problem or f"{len(members)} flops on {expected}")
report("every flop in a chain", len(seen) == len(flops), f"{len(seen)} of {len(flops)}")
enable_roots = {}
unconnected_enable = []
for inst in flops:
    net = inst.findITerm("SE").getNet()
    key = net.getName() if net is not None else None
    if key not in enable_roots:
        enable_roots[key] = net is not None and "scan_en" in {bterm.getName() for reached in through_buffers(net, False)
                                                              for bterm in reached.getBTerms()}
    if not enable_roots[key]:
        unconnected_enable.append(inst.getName())
report("every scan enable on scan_en", not unconnected_enable, ", ".join(unconnected_enable[:3]))

# Feed points match the committed copy
built = os.path.join(results, "power_sources.toml")
committed = os.path.join(os.environ.get("PROJECT_DIR", "."), "flow", "isernia_ecc.power.toml")
if os.path.exists(built):
    same = os.path.exists(committed) and open(built).read() == open(committed).read()
    report("committed feed points match the grid", same, committed)

print(f"{len(failures)} failed", flush=True)
sys.stdout.flush()
os._exit(1 if failures else 0)
