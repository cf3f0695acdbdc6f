import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db_tech = design.getDb().getTech()

# bus groups along the south edge, west to east
groups = [r"fd_", r"res_", r"core_clk$|core_rst_n$", r"ctl_", r"scan_"]
layers = [db_tech.findLayer(name) for name in ("M3", "M5")]
pin_length = design.micronToDBU(0.2)
end_clearance = design.micronToDBU(2.0)
strap_clearance = design.micronToDBU(0.1)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# pins in port order inside each group
terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
ordered = []
for pattern in groups:
    members = [term for term in terms if re.match(pattern, term.getName())]
    bases = list(dict.fromkeys(re.sub(r"\[\d+\]$", "", term.getName()) for term in members))
    members.sort(key=lambda term: (bases.index(re.sub(r"\[\d+\]$", "", term.getName())), bit_index(term.getName())))
    ordered += members
missing = set(term.getName() for term in terms) - set(term.getName() for term in ordered)
if missing:
    sys.exit(f"tile_pins: ports in no group: {sorted(missing)}")

# M5 straps block their tracks
die = block.getDieArea()
blocked = []
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.getTechLayer() and box.getTechLayer().getName() == "M5":
                blocked.append((box.xMin() - strap_clearance, box.xMax() + strap_clearance))


def tracks(layer):
    grid = block.findTrackGrid(layer)
    half = layer.getWidth() // 2
    free = []
    for x in grid.getGridX():
        if x - half < die.xMin() + end_clearance or x + half > die.xMax() - end_clearance:
            continue
        if layer.getName() == "M5" and any(low < x + half and x - half < high for low, high in blocked):
            continue
        free.append(x)
    return free


# even spread, layers alternating, each pin on the nearest free track of its layer
free_tracks = {layer.getName(): tracks(layer) for layer in layers}
span = die.xMax() - die.xMin() - 2 * end_clearance
pitch = span / len(ordered)
taken = {name: set() for name in free_tracks}
for index, term in enumerate(ordered):
    layer = layers[index % 2]
    wanted = die.xMin() + end_clearance + pitch * (index + 0.5)
    choices = [x for x in free_tracks[layer.getName()] if x not in taken[layer.getName()]]
    x = min(choices, key=lambda track: abs(track - wanted))
    taken[layer.getName()].add(x)
    half = layer.getWidth() // 2
    for old in term.getBPins():
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, x - half, die.yMin(), x + half, die.yMin() + pin_length)
    pin.setPlacementStatus("FIRM")

print(f"tile_pins: {len(ordered)} pins on the south edge at {pitch / design.micronToDBU(1.0):.3f} um pitch")
design.writeDb(target)
