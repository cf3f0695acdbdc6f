import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
level = block.getName()

# unit of a cell by the start of its name, first match wins
if level == "vbs_top":
    NAMED = [
        (r"(clkbuf|clkload|delaybuf)", "clock tree buffers"),
        (r"hold\d", "hold buffers"),
        (r"(place|wire|load_slew|rebuffer|input|output|scan_input)\d", "repair and port buffers"),
        (r"u_ingest\.", "ingest"),
        (r"(u_regs|u_settings|u_\w+_reset_sync)\.|(busy|cfg_reset|core_reset|tile_rst_n)_q_reg", "register file and settings"),
        (r"g_feeder\\\[(\d)\\\]\.", "feeder {}"),
        (r"u_result_stage_\d\.", "result stages"),
        (r"u_collector\.", "collector"),
    ]
else:
    NAMED = [
        (r"(clkbuf|clkload|delaybuf)", "clock tree buffers"),
        (r"hold\d", "hold buffers"),
        (r"(place|wire|rebuffer|input|output)\d", "repair and port buffers"),
        (r"g_lane\\\[(\d)\\\]", "lane {} (u_model)"),
        (r"u_ctrl/", "u_ctrl"),
        (r"u_floor/", "u_floor"),
        (r"u_accum/", "u_accum"),
        (r"u_solver/", "u_solver"),
        (r"u_cfar/", "u_cfar"),
        (r"fd_", "feeder port registers"),
        (r"(res_|a_m|k_m|cfar_|rst_n_)", "result and control port registers"),
    ]
BUFFERS = {"clock tree buffers", "hold buffers", "repair and port buffers"}


def unit_of(name):
    for pattern, unit in NAMED:
        match = re.match(pattern, name)
        if match:
            return unit.format(*[group for group in match.groups() if group and group.isdigit()])
    return None


out = open(sys.argv[2], "w")
die = block.getDieArea()
out.write(f"die {level} {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")

# macros, and the cells of each unit
units = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    corners = f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
    if master.isBlock():
        kind = "tile" if master.getName() == "vbs_tile" else "sram"
        name = inst.getName().split(".")[0]
        out.write(f"macro {kind} {name} {inst.getOrient()} {corners}\n")
    elif master.getType() == "CORE":
        cells.append(inst)
        units[inst.getName()] = unit_of(inst.getName())

# Synthesis leaves most logic cells of the flat top as _N_ with no hierarchy,
# so an unnamed cell takes the unit most common among its neighbours on small
# signal nets, and the hierarchical net names vote as well.
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getITermCount() > 24:
        continue
    names = [iterm.getInst().getName() for iterm in net.getITerms()]
    net_unit = unit_of(net.getName())
    for name in names:
        if units.get(name, 1) is None:
            neighbours[name].extend(other for other in names if other != name)
            if net_unit and net_unit not in BUFFERS:
                neighbours[name].append("=" + net_unit)
for _ in range(30):
    found = {}
    for name, others in neighbours.items():
        if units[name] is not None:
            continue
        votes = collections.Counter()
        for other in others:
            unit = other[1:] if other.startswith("=") else units.get(other)
            if unit and unit not in BUFFERS:
                votes[unit] += 1
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    units.update(found)

for inst in cells:
    box = inst.getBBox()
    unit = units[inst.getName()] or "unassigned"
    out.write(f"cell {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {unit}\n")

# TSV keep-out, the only routing blockage that reaches M9
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M9":
        out.write(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

# signal pins, grouped by bus
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    group = re.sub(r"\[\d+\]$", "", term.getName())
    for pin in term.getBPins():
        for box in pin.getBoxes():
            out.write(f"pin {group} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

# signal and clock wires, vias left out
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() not in ("SIGNAL", "CLOCK") or wire is None:
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if not shape.isVia():
                out.write(f"wire {segment.layer.getName()} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
out.close()

counts = collections.Counter(unit or "unassigned" for unit in units.values())
print(", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
