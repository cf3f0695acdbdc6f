import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


# kit names, because no Liberty is loaded here
def is_buffer(master):
    return master.getName().startswith(("BUF", "HB"))


def is_inverter(master):
    return master.getName().startswith("INV")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def clock_root(flop):
    # walk back through buffers, inverters and clock gates to the clock port
    net = flop.findITerm("CLK").getNet()
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source_pin = driver(net)
        inst = source_pin.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(master) or is_inverter(master):
            net = single_input(inst).getNet()
        else:
            return f"{inst.getName()}/{source_pin.getMTerm().getName()}"


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]

# a synchronizer's first stage is followed directly by its second stage, so
# that no chain ends on it and its output feeds nothing else
follower = {}
for flop in flops:
    if re.search(r"meta_q", flop.getName()):
        net = flop.findITerm("QN").getNet()
        loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and is_inverter(loads[0].getMaster()):
            net = next(iterm.getNet() for iterm in loads[0].getITerms() if iterm.isOutputSignal())
            loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        seconds = [inst for inst in loads if inst.getMaster().getName().startswith("SDF")]
        if len(seconds) != 1:
            sys.exit(f"scan_stitch: synchronizer stage {flop.getName()} feeds {len(seconds)} flops")
        follower[flop.getName()] = seconds[0]
followers = {inst.getName() for inst in follower.values()}
units = [[flop] + ([follower[flop.getName()]] if flop.getName() in follower else [])
         for flop in flops if flop.getName() not in followers]

# chain ports
chain_ports = []
for term in block.getBTerms():
    match = re.match(r"scan_in\[(\d+)\]$", term.getName())
    if match:
        index = int(match.group(1))
        chain_ports.append((index, term, block.findBTerm(f"scan_out[{index}]")))
chain_ports.sort(key=lambda entry: entry[0])

# chains per clock, in proportion to their flops
by_clock = {}
for unit in units:
    by_clock.setdefault(clock_root(unit[0]), []).append(unit)
if len(by_clock) > len(chain_ports):
    sys.exit(f"scan_stitch: {len(by_clock)} clocks for {len(chain_ports)} chains")
clocks = sorted(by_clock, key=lambda name: -len(by_clock[name]))
shares = {name: 1 for name in clocks}
for _ in range(len(chain_ports) - len(clocks)):
    busiest = max(clocks, key=lambda name: len(by_clock[name]) / shares[name])
    shares[busiest] += 1

# stitch by location: west to east in stripes of equal count, each chain up the
# west half of its stripe and back down the east half, so both ends lie south
next_port = iter(chain_ports)
released = []
for clock in clocks:
    members = sorted(by_clock[clock], key=lambda unit: centre(unit[0]))
    count = shares[clock]
    for stripe in range(count):
        chunk = members[len(members) * stripe // count: len(members) * (stripe + 1) // count]
        middle = sorted(centre(unit[0])[0] for unit in chunk)[len(chunk) // 2]
        west = sorted((unit for unit in chunk if centre(unit[0])[0] < middle), key=lambda unit: centre(unit[0])[1])
        east = sorted((unit for unit in chunk if centre(unit[0])[0] >= middle), key=lambda unit: -centre(unit[0])[1])
        order = [flop for unit in west + east for flop in unit]

        index, scan_in, scan_out = next(next_port)
        previous = scan_in.getNet()
        if previous is None:
            previous = odb.dbNet.create(block, scan_in.getName())
            scan_in.connect(previous)
        for flop in order:
            shift_in = flop.findITerm("SI")
            shift_in.disconnect()
            shift_in.connect(previous)
            previous = flop.findITerm("QN").getNet()

        # the RTL ties the chain output low until now
        released.append(scan_out.getNet().getName())
        scan_out.disconnect()
        scan_out.connect(previous)
        print(f"scan_stitch: chain {index} on {clock}: {len(order)} flops")

# remove the ties and buffers that drove the chain outputs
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
    inputs = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    odb.dbInst.destroy(inst)
    removed += 1
    released += inputs
print(f"scan_stitch: {removed} idle tie and buffer cells removed")
design.writeDb(target)
