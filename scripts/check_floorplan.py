import math
import re
import sys
from pathlib import Path

from openroad import Design, Tech

# floorplan and scan targets of each level
TARGETS = {
    "vbs_tile": {
        "settings": "flow/vbs_tile.mk",
        "utilization_pct": 58.0,
        "utilization_tolerance_pct": 4.0,
        "pin_sides": {"*": "south"},
        "pin_layers": ["M3", "M5"],
        "supply_pin_layers": ["M5"],
        "top_layer": "M5",
        "tap_distance_um": 30.0,
        "chains": 4,
        "checks": ["utilization", "pins", "layers", "macros", "taps", "scan"],
    },
}

def um(value):
    return value / block.getDbUnitsPerMicron()


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB"))


def is_inverter(master):
    return master.getName().startswith("INV")


def physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


def check_utilization():
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    cells = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in block.getInsts()
                if inst.getMaster().getType() not in ("CORE_SPACER",) and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    percent = 100.0 * cells / core_area
    limit = targets["utilization_tolerance_pct"]
    ok = abs(percent - targets["utilization_pct"]) <= limit
    return ok, f"{percent:.1f}% of {core_area:.0f} um2 (target {targets['utilization_pct']:.0f} +/- {limit:.0f})"


def side(box, die):
    distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                 "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(distances, key=distances.get)


def check_pins():
    die = block.getDieArea()
    faults = []
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        if not pins:
            faults.append(f"{term.getName()} unplaced")
            continue
        wanted = next(edge for pattern, edge in targets["pin_sides"].items()
                      if re.fullmatch(pattern.replace("*", ".*"), term.getName()))
        for pin in pins:
            for box in pin.getBoxes():
                count += 1
                where = side(box, die)
                layer = box.getTechLayer().getName()
                touching = min(box.yMin() - die.yMin(), die.yMax() - box.yMax(),
                               box.xMin() - die.xMin(), die.xMax() - box.xMax()) == 0
                if where != wanted or not touching:
                    faults.append(f"{term.getName()} on the {where} edge")
                if layer not in targets["pin_layers"]:
                    faults.append(f"{term.getName()} on {layer}")
    return not faults, f"{count} pins on their edges ({', '.join(sorted(set(targets['pin_sides'].values())))}), on {' and '.join(targets['pin_layers'])}" \
        if not faults else "; ".join(faults[:10])


def check_layers():
    settings = Path(targets["settings"]).read_text()
    match = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", settings, re.M)
    if not match:
        return False, f"{targets['settings']} sets no MAX_ROUTING_LAYER"
    faults = []
    if match.group(1) != targets["top_layer"]:
        faults.append(f"flow routes up to {match.group(1)}")
    top = design.getDb().getTech().findLayer(targets["top_layer"]).getRoutingLevel()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > top:
                    faults.append(f"{net.getName()} has a wire on {layer.getName()}")
                    break
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
            if not layers or layers - set(targets["supply_pin_layers"]):
                faults.append(f"supply pin {term.getName()} on {sorted(layers)}")
    return not faults, f"routing to {match.group(1)}, supply pins on {targets['supply_pin_layers']}" \
        if not faults else "; ".join(faults[:10])


def check_macros():
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    faults = []
    grid = design.getDb().getTech().getManufacturingGrid()
    for macro in macros:
        box = macro.getBBox()
        if not macro.isFixed():
            faults.append(f"{macro.getName()} not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            faults.append(f"{macro.getName()} outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{macro.getName()} off the manufacturing grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if first.getBBox().overlaps(second.getBBox()):
                faults.append(f"{first.getName()} overlaps {second.getName()}")
    return not faults, f"{len(macros)} macros" if not faults else "; ".join(faults[:10])


def check_taps():
    # each cell needs a tap within the distance on both of its wells: its own
    # row serves both, the rows below and above each serve one; a cell that is
    # not legalized yet counts in the row under its centre
    limit = block.getDbUnitsPerMicron() * targets["tap_distance_um"]
    rows = sorted(row.getBBox().yMin() for row in block.getRows())
    if not rows:
        return False, "no rows"
    height = next(iter(block.getRows())).getBBox().dy()
    taps = {}
    cells = []
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        row = rows[0] + (((box.yMin() + box.yMax()) // 2 - rows[0]) // height) * height
        if inst.getMaster().getType() == "CORE_WELLTAP":
            taps.setdefault(row, []).append(x)
        else:
            cells.append((inst.getName(), row, x))
    if not taps:
        return False, "no taps"

    def nearest(row, x):
        return min((abs(position - x) for position in taps.get(row, [])), default=math.inf)

    far = []
    for name, row, x in cells:
        own = nearest(row, x)
        if max(min(own, nearest(row - height, x)), min(own, nearest(row + height, x))) > limit:
            far.append(name)
    return not far, f"{len(cells)} cells within {targets['tap_distance_um']:.0f} um of a tap on both wells" \
        if not far else f"{len(far)} cells too far from a tap: {', '.join(far[:5])}"


def loads_through_buffers(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()):
            output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
            if output.getNet():
                found += loads_through_buffers(output.getNet())
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net):
    found = [term.getName() for term in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst.getMaster()):
            output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
            if output.getNet():
                found += ports_through_buffers(output.getNet())
    return found


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst.getMaster()) or is_inverter(inst.getMaster()):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return f"{inst.getName()}/{source.getMTerm().getName()}"


def check_scan():
    faults = []
    sequential = [inst for inst in block.getInsts()
                  if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in sequential if not inst.getMaster().getName().startswith("SDF")]
    if plain:
        faults.append(f"{len(plain)} flops without scan: {', '.join(plain[:5])}")
    flops = {inst.getName(): inst for inst in sequential if inst.getMaster().getName().startswith("SDF")}

    enable = block.findBTerm("scan_en").getNet()
    enabled = {iterm.getInst().getName() for iterm in loads_through_buffers(enable) if iterm.getMTerm().getName() == "SE"}
    off = sorted(set(flops) - enabled)
    if off:
        faults.append(f"{len(off)} scan flops with SE off scan_en: {', '.join(off[:5])}")

    seen = set()
    lengths = []
    for index in range(targets["chains"]):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet() if scan_in else None
        chain = []
        while net is not None:
            shifts = [iterm for iterm in loads_through_buffers(net) if iterm.getMTerm().getName() == "SI"]
            if len(shifts) != 1:
                if f"scan_out[{index}]" not in ports_through_buffers(net):
                    faults.append(f"chain {index} breaks after {len(chain)} flops")
                break
            flop = shifts[0].getInst()
            if flop.getName() in seen or flop.getName() in (f.getName() for f in chain):
                faults.append(f"chain {index} meets {flop.getName()} twice")
                break
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        if chain:
            if len({clock_root(flop) for flop in chain}) > 1:
                faults.append(f"chain {index} mixes clocks")
            if re.search(r"meta_q", chain[-1].getName()):
                faults.append(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
        seen.update(flop.getName() for flop in chain)
        lengths.append(len(chain))
    missing = set(flops) - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain: {', '.join(sorted(missing)[:5])}")
    return not faults, f"{len(flops)} scan flops on scan_en, chains of {lengths}" if not faults else "; ".join(faults)


def main():
    global design, block, targets
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    targets = TARGETS[block.getName()]

    failed = 0
    for name in targets["checks"]:
        try:
            ok, detail = globals()[f"check_{name}"]()
        except Exception as error:
            ok, detail = False, f"could not run: {error!r}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"check_floorplan: {block.getName()} {'passes' if not failed else f'fails {failed} checks'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
