import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from check_floorplan import TARGETS as FLOORPLAN_TARGETS
from check_floorplan_top import TARGETS as TOP_TARGETS, box_um, keepout_box, macros

TILE_TARGETS = FLOORPLAN_TARGETS["vbs_tile"]
SLVT_LIMIT_PCT = 35.0
# tile port registers lie in the quarter of the tile that faces its pins
TILE_PORT_FRACTION = 0.25

# buffers, hold buffers and inverters
REPEATERS = ("BUF", "HB", "INV", "CKINV")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


# fill (filler and decap, CLASS CORE SPACER) carries no logic and is left out of
# every count; taps (CLASS CORE WELLTAP) count in the utilization only
def kind(master):
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_SPACER":
        return "fill"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "logic"


def cell_area(block):
    area = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "vbs_tile":
            continue
        area[kind(master)] += um(block, master.getWidth()) * um(block, master.getHeight())
    return area


def read_block(path, name):
    if not path or not os.path.isfile(path):
        raise FileNotFoundError(f"no database at {path!r}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != name:
        raise ValueError(f"{path} holds {block.getName() if block else 'no block'}, not {name}")
    return block


def tile_utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    area = cell_area(block)
    percent = 100.0 * (area["logic"] + area["tap"]) / core_area
    target, tolerance = TILE_TARGETS["utilization_pct"], TILE_TARGETS["utilization_tolerance_pct"]
    ok = abs(percent - target) <= tolerance
    return ok, f"{percent:.1f}% of the {core_area:.0f} um2 core (logic {area['logic']:.0f} and taps " \
        f"{area['tap']:.0f} um2, fill and decap {area['fill']:.0f} um2 left out; " \
        f"target {target:.0f} +/- {tolerance:.0f})"


def top_utilization(block, tile_block):
    tile = next(inst.getMaster() for inst in block.getInsts() if inst.getMaster().getName() == "vbs_tile")
    die = tile_block.getDieArea()
    if (die.dx(), die.dy()) != (tile.getWidth(), tile.getHeight()):
        return False, f"tile database outline {um(tile_block, die.dx()):.3f} x {um(tile_block, die.dy()):.3f} um " \
            f"differs from the vbs_tile master {um(block, tile.getWidth()):.3f} x {um(block, tile.getHeight()):.3f} um"
    core = box_um(block, block.getCoreArea())
    keepout = keepout_box(block)
    overlap_x = max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0]))
    overlap_y = max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
    area = (core[2] - core[0]) * (core[3] - core[1]) - overlap_x * overlap_y
    own = cell_area(block)
    tile_area = cell_area(tile_block)
    tiles = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "vbs_tile")
    cells = own["logic"] + own["tap"] + own["macro"] + tiles * (tile_area["logic"] + tile_area["tap"])
    percent = 100.0 * cells / area
    target, tolerance = TOP_TARGETS["utilization_pct"], TOP_TARGETS["utilization_tolerance_pct"]
    ok = abs(percent - target) <= tolerance
    return ok, f"{percent:.1f}% of {area:.0f} um2 (core less {overlap_x * overlap_y:.0f} um2 of keep-out): " \
        f"top logic and taps {own['logic'] + own['tap']:.0f}, SRAMs {own['macro']:.0f}, " \
        f"{tiles} tiles of {tile_area['logic'] + tile_area['tap']:.0f} um2 logic and taps; " \
        f"fill and decap left out; target {target:.0f} +/- {tolerance:.0f}"


# channels between neighbouring tiles of a row hold only repeaters, taps and fill
def channels(block):
    tiles, _ = macros(block)
    widths = []
    boxes = {}
    for row in (range(0, 4), range(4, 8)):
        ordered = sorted((tiles[t] for t in row), key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(ordered, ordered[1:]):
            a, b = west.getBBox(), east.getBBox()
            widths.append(um(block, b.xMin() - a.xMax()))
            boxes[f"{west.getName()}|{east.getName()}"] = (a.xMax(), min(a.yMin(), b.yMin()),
                                                           b.xMin(), max(a.yMax(), b.yMax()))
    counts = {"repeater": 0, "tap": 0, "fill": 0}
    intruders = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, (x0, y0, x1, y1) in boxes.items():
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                cell = kind(master)
                if cell == "logic" and master.getName().startswith(REPEATERS):
                    cell = "repeater"
                if cell == "logic":
                    intruders.setdefault(name, []).append(f"{inst.getName()} ({master.getName()})")
                else:
                    counts[cell] += 1
    faults = [f"{w:.3f} um" for w in widths if w < 0 or w > TOP_TARGETS["tile_channel_um"] + 1e-6]
    if len(widths) != 6:
        faults.append(f"{len(widths)} channels, not 6")
    if faults or intruders:
        found = "; ".join(f"{len(cells)} in {name}, first {', '.join(sorted(cells)[:3])}"
                          for name, cells in sorted(intruders.items()))
        return False, f"channel widths {', '.join(faults) or 'within 12 um'}; other cells: {found or 'none'}"
    return True, f"6 channels {min(widths):.3f} to {max(widths):.3f} um wide (at most " \
        f"{TOP_TARGETS['tile_channel_um']:.0f}), holding {counts['repeater']} repeaters, {counts['tap']} taps " \
        f"and {counts['fill']} fill cells and no other cell"


def vt_count(block):
    total = slvt = 0
    unparsed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if kind(master) != "logic":
            continue
        match = FLAVOUR.search(master.getName())
        if not match:
            unparsed.append(master.getName())
            continue
        total += 1
        slvt += match.group(1) == "SL"
    if unparsed:
        raise ValueError(f"no Vt flavour in {', '.join(sorted(set(unparsed))[:5])}")
    if not total:
        raise ValueError("no logic cells")
    return slvt, total


def vt_mix(block, tile_block=None):
    levels = []
    slvt, total = vt_count(tile_block if tile_block else block)
    levels.append(("tile", slvt, total))
    if tile_block:
        tiles = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "vbs_tile")
        own_slvt, own_total = vt_count(block)
        levels.append(("top's own", own_slvt, own_total))
        levels.append((f"block, top and {tiles} tiles", own_slvt + tiles * slvt, own_total + tiles * total))
    ok = all(100.0 * s <= SLVT_LIMIT_PCT * t for _, s, t in levels)
    figures = ", ".join(f"{name} {100.0 * s / t:.1f}% ({s} of {t})" for name, s, t in levels)
    return ok, f"SLVT {figures} of logic cells, fill and taps not counted (at most {SLVT_LIMIT_PCT:.0f}%)"


def is_repeater(inst):
    return inst.getMaster().getName().startswith(REPEATERS)


def output_pin(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def input_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def loads(net, through=("BUF", "HB")):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(through):
            output = output_pin(inst)
            if output and output.getNet():
                found += loads(output.getNet(), through)
        else:
            found.append(iterm)
    return found


def source(net):
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    while driver is not None and is_repeater(driver.getInst()):
        net = input_pins(driver.getInst())[0].getNet()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
    return driver


def tree(net):
    nets = {net.getName()}
    for iterm in loads(net, through=()):
        if is_repeater(iterm.getInst()):
            output = output_pin(iterm.getInst())
            if output and output.getNet():
                nets |= tree(output.getNet())
    return nets


def register(iterm):
    return iterm.getInst().getMaster().isSequential() and not iterm.getInst().getMaster().getName().startswith("ICG")


def centre_distance(block, inst, edge):
    box = inst.getBBox()
    die = block.getDieArea()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return um(block, {"south": y - die.yMin(), "north": die.yMax() - y,
                      "east": die.xMax() - x, "west": x - die.xMin()}[edge])


# every tile input reaches a register D pin through buffers and, at most, the AND
# gate of that register's synchronous reset; every output comes from a register
# through buffers and inverters (SDFH has only QN)
def tile_ports(block):
    die = block.getDieArea()
    bound = TILE_PORT_FRACTION * um(block, die.dy())
    reset = block.findBTerm("core_rst_n")
    reset_flops = [iterm for iterm in loads(reset.getNet()) if register(iterm) and iterm.getMTerm().getName() == "D"]
    if len(reset_flops) != 1:
        return False, f"core_rst_n reaches {len(reset_flops)} register D pins, not 1"
    reset_nets = set()
    for iterm in reset_flops[0].getInst().getITerms():
        if iterm.isOutputSignal() and iterm.getNet():
            reset_nets |= tree(iterm.getNet())

    faults = []
    far = []
    gated = 0
    checked = 0
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND", "CLOCK") or name in ("core_clk", "scan_en"):
            continue
        net = term.getNet()
        if net is None:
            faults.append(f"{name} unconnected")
            continue
        registers = []
        if term.getIoType() == "INPUT":
            sinks = loads(net)
            if not sinks:
                faults.append(f"{name} drives nothing")
            for iterm in sinks:
                inst = iterm.getInst()
                wanted = "SI" if name.startswith("scan_in") else "D"
                if register(iterm) and iterm.getMTerm().getName() == wanted:
                    registers.append(inst)
                    continue
                others = [pin for pin in input_pins(inst) if pin.getMTerm().getName() != iterm.getMTerm().getName()]
                behind = loads(output_pin(inst).getNet()) if output_pin(inst) and output_pin(inst).getNet() else []
                if inst.getMaster().getName().startswith("AND2") and len(others) == 1 and others[0].getNet() \
                        and others[0].getNet().getName() in reset_nets and behind \
                        and all(register(pin) and pin.getMTerm().getName() == "D" for pin in behind):
                    gated += 1
                    registers += [pin.getInst() for pin in behind]
                else:
                    pin = f"{inst.getMaster().getName()}/{iterm.getMTerm().getName()}"
                    faults.append(f"{name} reaches {inst.getName()} ({pin})")
        else:
            driver = source(net)
            if driver is None or not register(driver):
                faults.append(f"{name} driven by {driver.getInst().getMaster().getName() if driver else 'nothing'}")
            else:
                registers.append(driver.getInst())
        if name.startswith("scan_"):
            continue
        for inst in registers:
            checked += 1
            distance = centre_distance(block, inst, "south")
            if distance > bound:
                far.append((distance, name, inst.getName()))
    far.sort(reverse=True)
    faults += [f"{name} register {inst} {distance:.1f} um from the south edge" for distance, name, inst in far]
    if faults:
        return False, f"faults {len(faults)} (bound {bound:.1f} um, {TILE_PORT_FRACTION:.2f} of the outline height, " \
            f"{gated} inputs through their reset AND): {'; '.join(faults[:8])}"
    return True, f"{checked} port registers within {bound:.1f} um of the south edge ({TILE_PORT_FRACTION:.2f} of the " \
        f"{um(block, die.dy()):.1f} um outline height), {gated} inputs through their reset AND only, outputs " \
        f"through buffers and inverters only; scan ports on SI and QN, not placed by this rule"


def cone(net):
    registers, others = set(), set()
    seen, pending = set(), [net]
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                others.add(inst.getName())
            elif inst.getMaster().isSequential():
                registers.add(inst)
            else:
                output = output_pin(inst)
                if output and output.getNet():
                    pending.append(output.getNet())
    return registers, others


# bounds from the placed macros: s_axis feeds the ingest in the middle channel and
# the write registers of both SRAM rows, so its registers lie north of the lower
# row's south edge; the register file lies in the middle channel, south of the
# upper row; the collector lies at the east end, in the east quarter of the die
def top_bounds(block):
    _, srams = macros(block)
    die = box_um(block, block.getDieArea())
    lower = min(box_um(block, inst.getBBox())[1] for inst in srams.values())
    upper = max(box_um(block, inst.getBBox())[1] for inst in srams.values())
    return {"s_axis_": ("north", die[3] - lower, "north of the lower SRAM row's south edge"),
            "m_axis_": ("east", (die[2] - die[0]) / 4, "in the east quarter of the die"),
            "s_axil_": ("south", upper - die[1], "south of the upper SRAM row")}


def top_ports(block):
    bounds = top_bounds(block)
    faults = []
    worst = {prefix: 0.0 for prefix in bounds}
    counts = {prefix: 0 for prefix in bounds}
    tied = []
    for term in block.getBTerms():
        name = term.getName()
        prefix = next((p for p in bounds if name.startswith(p)), None)
        if prefix is None:
            continue
        edge, bound, _ = bounds[prefix]
        net = term.getNet()
        if net is None:
            faults.append(f"{name} unconnected")
            continue
        if term.getIoType() == "INPUT":
            registers, others = cone(net)
            if others:
                faults.append(f"{name} reaches {', '.join(sorted(others)[:3])} without a register")
        else:
            driver = source(net)
            if driver is not None and driver.getInst().getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH"):
                tied.append(name)
                continue
            if driver is None or not register(driver):
                faults.append(f"{name} driven by {driver.getInst().getMaster().getName() if driver else 'nothing'}")
                continue
            registers = {driver.getInst()}
        for inst in registers:
            distance = centre_distance(block, inst, edge)
            counts[prefix] += 1
            worst[prefix] = max(worst[prefix], distance)
            if distance > bound:
                faults.append(f"{name} reaches {inst.getName()} {distance:.1f} um from the {edge} edge")
    figures = "; ".join(f"{p}* {counts[p]} registers within {worst[p]:.1f} um of the {bounds[p][0]} edge "
                        f"(bound {bounds[p][1]:.1f} um, {bounds[p][2]})" for p in bounds)
    if any(not counts[p] for p in bounds):
        faults.append("a port group has no registers")
    if faults:
        return False, f"faults {len(faults)}: {'; '.join(faults[:8])}; {figures}"
    return True, f"{figures}; tied low: {', '.join(tied) or 'none'}"


def inject(fault, block):
    insts = [inst for inst in block.getInsts() if kind(inst.getMaster()) == "logic" and inst.isPlaced()]
    if fault == "utilization":
        master = insts[0].getMaster()
        origin = block.getCoreArea()
        extra = 0.1 * origin.dx() * origin.dy() / (master.getWidth() * master.getHeight())
        for index in range(int(extra)):
            inst = odb.dbInst_create(block, master, f"fault_fill_{index}")
            inst.setLocation(origin.xMin(), origin.yMin())
            inst.setPlacementStatus("PLACED")
    elif fault == "channel_width":
        tiles, _ = macros(block)
        tiles[3].setPlacementStatus("PLACED")
        x, y = tiles[3].getLocation()
        tiles[3].setLocation(x + block.getDbUnitsPerMicron() * 4, y)
    elif fault == "channel_cell":
        tiles, _ = macros(block)
        west, east = tiles[1].getBBox(), tiles[2].getBBox()
        flop = next(inst.getMaster() for inst in insts if inst.getMaster().getName().startswith("SDF"))
        inst = odb.dbInst_create(block, flop, "fault_channel_flop")
        inst.setLocation((west.xMax() + east.xMin()) // 2, (west.yMin() + west.yMax()) // 2)
        inst.setPlacementStatus("PLACED")
    elif fault == "vt":
        libs = {lib.getName(): lib for lib in block.getDb().getLibs()}
        slvt = next(lib for name, lib in libs.items() if "_SL_" in name)
        for inst in insts[: len(insts) * 2 // 5]:
            master = slvt.findMaster(inst.getMaster().getName().replace("_ASAP7_75t_L", "_ASAP7_75t_SL"))
            if master:
                inst.swapMaster(master)
    elif fault == "port_place":
        die = block.getDieArea()
        names = {"vbs_tile": "res_valid", "vbs_top": "m_axis_tvalid"}
        driver = source(block.findBTerm(names[block.getName()]).getNet()).getInst()
        driver.setLocation(die.xMin() + (die.dx() // 2), die.yMax() - die.dy() // 10)
    elif fault == "port_logic":
        gate = next(iterm.getInst() for iterm in loads(block.findBTerm("fd_valid").getNet()))
        lib = gate.getMaster().getLib()
        gate.swapMaster(lib.findMaster(gate.getMaster().getName().replace("AND2", "OR2")))
    else:
        raise ValueError(f"unknown fault {fault}")


FAULTS = {"utilization": "utilization", "channel_width": "channels", "channel_cell": "channels",
          "vt": "vt_mix", "port_place": "port_registers", "port_logic": "port_registers"}


def run(name, check):
    try:
        ok, detail = check()
    except Exception as error:
        ok, detail = False, f"could not run: {error!r}"
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok, detail


def main():
    parser = argparse.ArgumentParser(description="checks on the final databases of vbs_tile and vbs_top")
    parser.add_argument("database")
    parser.add_argument("--tile-db", help="final tile database, for the top's utilization and Vt mix")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="test mode: run the fault's check, edit the loaded database, run it again")
    args = parser.parse_args()

    try:
        block = read_block(args.database, "vbs_top" if args.tile_db else "vbs_tile")
        tile_block = read_block(args.tile_db, "vbs_tile") if args.tile_db else None
    except Exception as error:
        print(f"FAIL read: {error}")
        print("check_final: fails")
        return 1

    if tile_block:
        checks = {"utilization": lambda: top_utilization(block, tile_block), "channels": lambda: channels(block),
                  "vt_mix": lambda: vt_mix(block, tile_block), "port_registers": lambda: top_ports(block)}
    else:
        checks = {"utilization": lambda: tile_utilization(block), "vt_mix": lambda: vt_mix(block),
                  "port_registers": lambda: tile_ports(block)}

    # test mode: the fault is seen when the edit turns the check to FAIL, or
    # changes the faults that it lists when it failed before
    if args.fault:
        name = FAULTS[args.fault]
        if name not in checks:
            print(f"check_final: fault {args.fault} has no check on {block.getName()}")
            return 1
        print(f"check_final: {block.getName()} before the edit")
        before = run(name, checks[name])
        inject(args.fault, block)
        print(f"check_final: {block.getName()} edited by fault {args.fault}, in memory")
        after = run(name, checks[name])
        seen = not after[0] and (before[0] or before[1] != after[1])
        print(f"check_final: fault {args.fault} {'seen' if seen else 'missed'} by {name}")
        return 0 if seen else 1

    failed = sum(not run(name, check)[0] for name, check in checks.items())
    print(f"check_final: {block.getName()} {'passes' if not failed else f'fails {failed} checks'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
