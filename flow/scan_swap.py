import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()

# scan twins: SDFH has only QN, so only QN flops are swapped
twins = {"DFFHQN": db.findMaster("SDFHx1_ASAP7_75t_L"),
         "DFFLQN": db.findMaster("SDFLx1_ASAP7_75t_L")}

scan_enable = block.findBTerm("scan_en").getNet()

flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and "DFF" in inst.getMaster().getName()]

swapped = 0
for flop in flops:
    name = flop.getName()
    master = flop.getMaster().getName()
    twin = next((cell for prefix, cell in twins.items() if master.startswith(prefix)), None)
    if twin is None:
        sys.exit(f"scan_swap: {name} is a {master}, which has no scan twin")
    nets = {iterm.getMTerm().getName(): iterm.getNet()
            for iterm in flop.getITerms() if iterm.getNet() and iterm.getMTerm().getSigType() != "POWER"
            and iterm.getMTerm().getSigType() != "GROUND"}

    if "QN" not in nets:
        nets["QN"] = odb.dbNet.create(block, f"{name}_scan_out")

    odb.dbInst.destroy(flop)
    scan_flop = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)

    # until the chains are stitched, each flop shifts into itself
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped += 1

print(f"scan_swap: {swapped} flops swapped to scan flops")
design.writeDb(target)
