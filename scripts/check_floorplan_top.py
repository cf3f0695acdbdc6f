"""Floorplan targets of vbs_top, on its floorplan or placed database.

usage: openroad -python -exit scripts/check_floorplan_top.py DATABASE
The tile's placed database (for its cell area) is named by TILE_DB.
"""
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

TARGETS = {
    "settings": "flow/top.mk",
    "aspect": 1.3,
    "aspect_tolerance": 0.15,
    "utilization_pct": 54.0,
    "utilization_tolerance_pct": 3.0,
    "keepout_um": 45.0,
    "keepout_centre": (0.30, 0.55),
    "keepout_clearance_um": 2.0,
    "macro_spacing_um": 2.0,
    "tile_channel_um": 12.0,
    "pair_channel_um": (14.0, 18.0),
    "feeder_reach_um": 150.0,
    "pin_sides": [("s_axis_.*", "north"), ("m_axis_.*", "east"), ("s_axil_.*", "south"), ("scan_.*", "south"),
                  ("(core|cfg)_(clk|rst_n)", "south")],
    "middle_pins": "(core|cfg)_(clk|rst_n)",
    "middle_fraction": 0.1,
    "top_layer": "M7",
    "supply_layers": ["M8", "M9"],
}


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, rect):
    return [um(block, rect.xMin()), um(block, rect.yMin()), um(block, rect.xMax()), um(block, rect.yMax())]


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx < 0 and dy < 0:
        return -1.0
    return max(dx, dy) if min(dx, dy) < 0 else (dx * dx + dy * dy) ** 0.5


def macros(block):
    tiles, srams = {}, {}
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().getName() == "vbs_tile":
            tiles[int(re.search(r"u_tile_(\d+)", name).group(1))] = inst
        elif inst.getMaster().getName() == "fakeram7_64x256":
            tile, buffer = re.search(r"u_sram_(\d+)_(\d+)", name).groups()
            srams[int(tile), int(buffer)] = inst
    if sorted(tiles) != list(range(8)) or len(srams) != 16:
        raise ValueError(f"found tiles {sorted(tiles)} and {len(srams)} SRAMs")
    return tiles, srams


def keepout_box(block):
    die = box_um(block, block.getDieArea())
    size = TARGETS["keepout_um"]
    x = die[0] + TARGETS["keepout_centre"][0] * (die[2] - die[0])
    y = die[1] + TARGETS["keepout_centre"][1] * (die[3] - die[1])
    return [x - size / 2, y - size / 2, x + size / 2, y + size / 2]


def check_outline(design, block):
    die = box_um(block, block.getDieArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    ok = abs(aspect - TARGETS["aspect"]) <= TARGETS["aspect_tolerance"]
    return ok, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.2f} : 1 " \
        f"(target {TARGETS['aspect']} +/- {TARGETS['aspect_tolerance']})"


def covers(box, wanted):
    return box[0] <= wanted[0] + 1e-6 and box[1] <= wanted[1] + 1e-6 and \
        box[2] >= wanted[2] - 1e-6 and box[3] >= wanted[3] - 1e-6


def beyond(box, wanted):
    return max(wanted[0] - box[0], wanted[1] - box[1], box[2] - wanted[2], box[3] - wanted[3])


def check_keepout(design, block):
    wanted = keepout_box(block)
    faults = []
    # a hard placement blockage covers the keep-out (it may reach beyond it), and each routing
    # layer's obstruction covers it and reaches at most 0.1 um beyond it (out to the layer's tracks)
    placement = [box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if not any(covers(box, wanted) for box in placement):
        faults.append(f"no placement blockage covers {[round(v, 3) for v in wanted]}")
    layers = [layer.getName() for layer in design.getDb().getTech().getLayers()
              if layer.getType() == "ROUTING" and re.fullmatch(r"M\d", layer.getName())]
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if covers(box_um(block, o.getBBox()), wanted)
               and beyond(box_um(block, o.getBBox()), wanted) <= 0.1 + 1e-6}
    missing = [layer for layer in layers if layer not in blocked]
    if missing:
        faults.append(f"no routing blockage on {', '.join(missing)}")
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock():
            if distance(box_um(block, inst.getBBox()), wanted) < 0:
                faults.append(f"{inst.getName()} inside the keep-out")
                break
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if distance([um(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())],
                            wanted) < -1e-6 and not shape.isVia():
                    faults.append(f"{net.getName()} has a {shape.getTechLayer().getName()} strap in the keep-out")
                    break
    return not faults, f"45 x 45 um at {wanted[0]:.3f} {wanted[1]:.3f}, placement and {len(layers)} routing layers blocked" \
        if not faults else "; ".join(faults[:10])


def check_orientation(design, block):
    tiles, srams = macros(block)
    faults = []
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2
    for tile, inst in tiles.items():
        north = inst.getBBox().yMin() > middle
        wanted = "R0" if tile < 4 else "MX"
        if inst.getOrient() != wanted or north != (tile < 4):
            faults.append(f"{inst.getName()} {inst.getOrient()} in the {'north' if north else 'south'} row")
        west, east = srams[tile, 0], srams[tile, 1]
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            faults.append(f"pair {tile} is {west.getOrient()} and {east.getOrient()}")
        if (west.getBBox().yMin() > middle) != (tile < 4):
            faults.append(f"pair {tile} is not in the row of its tile")
        gap = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        low, high = TARGETS["pair_channel_um"]
        if not low <= gap <= high or west.getBBox().yMin() != east.getBBox().yMin():
            faults.append(f"pair {tile} pin edges {gap:.3f} um apart")
    return not faults, "tiles R0 north and MX south, each pair MY and R0 facing its channel" \
        if not faults else "; ".join(faults[:10])


def check_spacing(design, block):
    tiles, srams = macros(block)
    everything = list(tiles.values()) + list(srams.values())
    core = box_um(block, block.getCoreArea())
    keepout = keepout_box(block)
    grid = design.getDb().getTech().getManufacturingGrid()
    faults = []
    nearest = 1e9
    for inst in everything:
        box = box_um(block, inst.getBBox())
        if not inst.isFixed():
            faults.append(f"{inst.getName()} not fixed")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"{inst.getName()} outside the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            faults.append(f"{inst.getName()} off the manufacturing grid")
        clearance = distance(box, keepout)
        nearest = min(nearest, clearance)
        if clearance < TARGETS["keepout_clearance_um"]:
            faults.append(f"{inst.getName()} {clearance:.3f} um from the keep-out")
    for index, first in enumerate(everything):
        for second in everything[index + 1:]:
            gap = distance(box_um(block, first.getBBox()), box_um(block, second.getBBox()))
            if gap < 0 or 1e-3 < gap < TARGETS["macro_spacing_um"]:
                faults.append(f"{first.getName()} and {second.getName()} {gap:.3f} um apart")
    for tile, inst in tiles.items():
        left, right = box_um(block, srams[tile, 0].getBBox()), box_um(block, srams[tile, 1].getBBox())
        channel = [left[2], left[1], right[0], left[3]]
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("fd_"):
                ok, x, y = iterm.getAvgXY()
                x, y = um(block, x), um(block, y)
                reach = max(channel[0] - x, 0, x - channel[2]) + max(channel[1] - y, 0, y - channel[3])
                if reach > TARGETS["feeder_reach_um"]:
                    faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {reach:.1f} um from its pair")
    return not faults, f"24 macros fixed on grid, none overlap, nearest to the keep-out {nearest:.3f} um, feeder pins within 150 um" \
        if not faults else "; ".join(faults[:10])


def check_channels(design, block):
    tiles, srams = macros(block)
    widths = []
    for row in (range(0, 4), range(4, 8)):
        boxes = sorted(box_um(block, tiles[t].getBBox()) for t in row)
        widths += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    too_wide = [w for w in widths if w > TARGETS["tile_channel_um"] + 1e-6 or w < 0]
    return not too_wide, f"tile channels {min(widths):.3f} to {max(widths):.3f} um" \
        if not too_wide else f"tile channels of {', '.join(f'{w:.3f}' for w in too_wide)} um"


def side(box, die):
    distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                 "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(distances, key=distances.get)


def check_pins(design, block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    reach = TARGETS["middle_fraction"] * die.dx()
    faults = []
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((edge for pattern, edge in TARGETS["pin_sides"] if re.fullmatch(pattern, term.getName())), None)
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if wanted is None or not boxes:
            faults.append(f"{term.getName()} has no side or no pin")
            continue
        for box in boxes:
            count += 1
            if side(box, die) != wanted:
                faults.append(f"{term.getName()} on the {side(box, die)} edge")
            if re.fullmatch(TARGETS["middle_pins"], term.getName()) and abs((box.xMin() + box.xMax()) / 2 - middle) > reach:
                faults.append(f"{term.getName()} {um(block, (box.xMin() + box.xMax()) / 2 - middle):.1f} um from the middle")
    return not faults, f"{count} pins: stream in north, results east, AXI4-Lite, scan, clocks and resets south" \
        if not faults else "; ".join(faults[:10])


def check_utilization(design, block):
    core = box_um(block, block.getCoreArea())
    keepout = TARGETS["keepout_um"] ** 2
    area = (core[2] - core[0]) * (core[3] - core[1]) - keepout
    own = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
              for i in block.getInsts() if i.getMaster().getName() != "vbs_tile")
    if os.environ.get("TILE_CELL_AREA"):
        tile_cells = float(os.environ["TILE_CELL_AREA"])
    else:
        if not os.path.isfile(os.environ.get("TILE_DB", "")):
            raise FileNotFoundError(f"tile database {os.environ.get('TILE_DB')!r}")
        tile_db = odb.dbDatabase.create()
        odb.read_db(tile_db, os.environ["TILE_DB"])
        tile_block = tile_db.getChip().getBlock()
        tile_cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in tile_block.getInsts()
                         if not i.getMaster().getName().startswith(("FILLER", "DECAP"))) / tile_block.getDbUnitsPerMicron() ** 2
    tiles = sum(1 for i in block.getInsts() if i.getMaster().getName() == "vbs_tile")
    percent = 100.0 * (own + tiles * tile_cells) / area
    limit = TARGETS["utilization_tolerance_pct"]
    ok = abs(percent - TARGETS["utilization_pct"]) <= limit
    return ok, f"{percent:.1f}% of {area:.0f} um2 (top cells and SRAMs {own:.0f}, {tiles} tiles of {tile_cells:.0f}; " \
        f"target {TARGETS['utilization_pct']:.0f} +/- {limit:.0f})"


def check_layers(design, block):
    settings = Path(TARGETS["settings"]).read_text()
    match = re.search(r"^TOP_MAX_ROUTING_LAYER\s*:?=\s*(\S+)", settings, re.M)
    if not match:
        return False, f"{TARGETS['settings']} sets no TOP_MAX_ROUTING_LAYER"
    faults = []
    if match.group(1) != TARGETS["top_layer"]:
        faults.append(f"flow routes up to {match.group(1)}")
    tech = design.getDb().getTech()
    top = tech.findLayer(TARGETS["top_layer"]).getRoutingLevel()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if not supply and wire:
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            shape = odb.dbShape()
            while shapes.next(shape):
                layer = shape.getTechLayer()
                if layer and layer.getRoutingLevel() > top:
                    faults.append(f"{net.getName()} routed on {layer.getName()}")
                    break
        if not supply and net.getSWires():
            faults.append(f"signal {net.getName()} has special wires")
    for term in block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        if term.getSigType() in ("POWER", "GROUND"):
            if layers - set(TARGETS["supply_layers"]):
                faults.append(f"supply pin {term.getName()} on {sorted(layers)}")
        elif any(tech.findLayer(layer).getRoutingLevel() > top for layer in layers):
            faults.append(f"{term.getName()} on {sorted(layers)}")
    return not faults, f"signals to {match.group(1)}, supply pins on {' and '.join(TARGETS['supply_layers'])}" \
        if not faults else "; ".join(faults[:10])


CHECKS = ["outline", "keepout", "orientation", "spacing", "channels", "pins", "utilization", "layers"]


def run(design, block):
    failed = 0
    for name in CHECKS:
        try:
            ok, detail = globals()[f"check_{name}"](design, block)
        except Exception as error:
            ok, detail = False, f"could not run: {error!r}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"check_floorplan_top: {block.getName()} {'passes' if not failed else f'fails {failed} checks'}")
    return failed


if __name__ == "__main__":
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    sys.exit(1 if run(design, design.getBlock()) else 0)
