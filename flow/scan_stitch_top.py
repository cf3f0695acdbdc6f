import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
port_buffer = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
core = block.getCoreArea()


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB"))


def clock_root(flop):
    # back through buffers, inverters and clock gates to the clock port
    net = flop.findITerm("CLK").getNet()
    while not net.getBTerms():
        inst = driver(net).getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst.getMaster()) or name.startswith("INV"):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            sys.exit(f"scan_stitch_top: clock of {flop.getName()} comes from {inst.getName()}")
    return net.getBTerms()[0].getName()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


released = set()


def connect(iterm, net):
    if iterm.getNet():
        released.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)


# chain input: a buffer beside the scan_in pin, as buffer_ports gives the other inputs
def chain_input(chain):
    term = block.findBTerm(f"scan_in[{chain}]")
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, term.getName())
        term.connect(net)
    buffer = odb.dbInst.create(block, port_buffer, f"scan_input{chain}")
    buffer.findITerm("A").connect(net)
    buffered = odb.dbNet.create(block, f"scan_in_buffered{chain}")
    buffer.findITerm("Y").connect(buffered)
    pin = term.getBBox()
    x = min(max(pin.xCenter(), core.xMin()), core.xMax() - port_buffer.getWidth())
    y = min(max(pin.yCenter(), core.yMin()), core.yMax() - port_buffer.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return buffered


# chain output: the RTL ties scan_out low through a buffer beside the pin, which now takes the chain
def chain_output(chain, net):
    term = block.findBTerm(f"scan_out[{chain}]")
    buffer = driver(term.getNet()).getInst()
    if not is_buffer(buffer.getMaster()):
        sys.exit(f"scan_stitch_top: scan_out[{chain}] is driven by {buffer.getName()}, not a buffer")
    connect(buffer.findITerm("A"), net)


# chains 0 to 15 come from the RTL, chain k of tiles 2j and 2j+1 forming chain 4j+k; they are
# traced here through the port and repair buffers
def reached(net):
    found = {term.getName() for term in net.getBTerms() if term.getIoType() == "OUTPUT"}
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if is_buffer(iterm.getInst().getMaster()):
            found |= reached(iterm.getInst().findITerm("Y").getNet())
        else:
            found.add(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    return found


for pair in range(4):
    first = f"u_tile_{2 * pair}"
    second = f"u_tile_{2 * pair + 1}"
    for k in range(4):
        chain = 4 * pair + k
        links = [(block.findBTerm(f"scan_in[{chain}]").getNet(), f"{first}/scan_in[{k}]"),
                 (block.findInst(first).findITerm(f"scan_out[{k}]").getNet(), f"{second}/scan_in[{k}]"),
                 (block.findInst(second).findITerm(f"scan_out[{k}]").getNet(), f"scan_out[{chain}]")]
        for net, end in links:
            if net is None or end not in reached(net):
                sys.exit(f"scan_stitch_top: chain {chain} does not reach {end}")
        print(f"scan_stitch_top: chain {chain}: {first} and {second} chain {k}")


# flops whose D the net reaches, through the buffers that placement kept
def data_loads(net):
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.getMTerm().getName() == "D" and master.getName().startswith("SDF"):
            yield iterm.getInst()
        elif iterm.isInputSignal() and is_buffer(master):
            yield from data_loads(iterm.getInst().findITerm("Y").getNet())


# a synchronizer's first stage is followed directly by its second, so that no chain ends on it
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
follower = {}
for flop in flops:
    if re.search(r"_reset_sync\.meta_q", flop.getName()):
        seconds = list(data_loads(flop.findITerm("QN").getNet()))
        if len(seconds) != 1:
            sys.exit(f"scan_stitch_top: synchronizer stage {flop.getName()} feeds {len(seconds)} flops")
        follower[flop.getName()] = seconds[0]
followers = {inst.getName() for inst in follower.values()}
units = {"core_clk": [], "cfg_clk": []}
for flop in flops:
    if flop.getName() not in followers:
        clock = clock_root(flop)
        if clock not in units:
            sys.exit(f"scan_stitch_top: {flop.getName()} runs on {clock}")
        units[clock].append([flop] + ([follower[flop.getName()]] if flop.getName() in follower else []))


# the clock gate ahead of a flop's clock pin, or "" for a flop on the free tree
def clock_gate(flop):
    net = flop.findITerm("CLK").getNet()
    while not net.getBTerms():
        inst = driver(net).getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return inst.getName()
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    return ""


# Each chain takes the flops of one clock gate one after another, so that a shift path spans
# two branches of the tree only where the chain passes from one gate's flops to the next
# gate's. Stitched by location alone (release 1.8), 869 of the 2,758 shift paths at the top
# ran between flops of two gates and carried 993 hold buffers, 1.14 a path, against 0.42 a
# path between flops on one leaf net and 0.59 between two leaves of one gate.
# The chain runs up the west half of its gate groups and back down the east half, so both
# ends lie south.
def group_centre(group):
    return (sum(centre(unit[0])[0] for unit in group) / len(group),
            sum(centre(unit[0])[1] for unit in group) / len(group))


def by_gate(members):
    groups = {}
    for unit in members:
        groups.setdefault(clock_gate(unit[0]), []).append(unit)
    return list(groups.values())


# within a group, each next flop is the nearest one left to the last, starting from the flop
# nearest to where the chain stands; sorted by height alone, the groups' flops, spread over
# the stripe's width, doubled the shift wiring on release 1.9's placement (37.5 to 71.9 mm)
def nearest_tour(group, start):
    left = list(group)
    tour = []
    x, y = start
    while left:
        index = min(range(len(left)), key=lambda i: abs(centre(left[i][0])[0] - x) + abs(centre(left[i][0])[1] - y))
        unit = left.pop(index)
        tour.append(unit)
        x, y = centre(unit[-1])
    return tour


def stitch(chain, members):
    groups = by_gate(members)
    middle = sorted(group_centre(group)[0] for group in groups)[len(groups) // 2]
    west = sorted((group for group in groups if group_centre(group)[0] < middle), key=lambda group: group_centre(group)[1])
    east = sorted((group for group in groups if group_centre(group)[0] >= middle), key=lambda group: -group_centre(group)[1])
    pin = block.findBTerm(f"scan_in[{chain}]").getBBox()
    here = ((pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2)
    ordered = []
    for group in west + east:
        ordered += nearest_tour(group, here)
        here = centre(ordered[-1][-1])
    previous = chain_input(chain)
    order = [flop for unit in ordered for flop in unit]
    for flop in order:
        shift_in = flop.findITerm("SI")
        shift_in.disconnect()
        shift_in.connect(previous)
        previous = flop.findITerm("QN").getNet()
    chain_output(chain, previous)
    crossings = sum(1 for a, b in zip(order, order[1:]) if clock_gate(a) != clock_gate(b))
    print(f"scan_stitch_top: chain {chain} on {clock_root(order[0])}: {len(order)} flops, "
          f"{len(groups)} clock gate groups, {crossings} shift paths between two gates")


# chains 16 to 18: the core_clk flops in three stripes of equal count, west to east, each
# gate's flops kept together: the gate groups are taken in the order of their centres
core_units = [unit for group in sorted(by_gate(units["core_clk"]), key=group_centre)
              for unit in sorted(group, key=lambda unit: centre(unit[0]))]
for stripe in range(3):
    stitch(16 + stripe, core_units[len(core_units) * stripe // 3: len(core_units) * (stripe + 1) // 3])

# chain 19: the cfg_clk flops
stitch(19, units["cfg_clk"])

# the tie and buffers that held the chain ends low, once nothing else loads them
removed = 0
while released:
    net = block.findNet(released.pop())
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    source_pin = driver(net)
    odb.dbNet.destroy(net)
    if source_pin is None:
        continue
    inst = source_pin.getInst()
    if not (is_buffer(inst.getMaster()) or inst.getMaster().getName().startswith("TIE")):
        continue
    released.update(iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet())
    odb.dbInst.destroy(inst)
    removed += 1
print(f"scan_stitch_top: {removed} idle tie and buffer cells removed")
design.writeDb(target)
