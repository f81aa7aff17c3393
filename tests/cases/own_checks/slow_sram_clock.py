import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
weak = "sg13g2_dlygate4sd3_1"

# SRAM CLOCK PIN
# The macro clock net with the longest routed wire, whose pins only a weak
# driver lifts over the limit: most macros sit so near their last chain
# buffer that even a x1 driver keeps them under 110 ps at typical.
longest = None
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for name in ("A_CLK", "B_CLK"):
        iterm = inst.findITerm(name)
        if iterm is None or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        wire = net.getWire()
        length = wire.getLength() if wire is not None else 0
        if longest is None or length > longest[0]:
            longest = (length, f"{inst.getName()}/{name}", net)
if longest is None:
    sys.exit("make_bad: no connected SRAM clock pin")
length, pin, net = longest
inputs = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
if len(drivers) != 1 or any(not iterm.getInst().getMaster().isBlock() for iterm in inputs):
    sys.exit(f"make_bad: {net.getName()} has {len(drivers)} drivers and loads other than SRAM clock pins")

# WEAK DRIVER
# Only the cell changes, so the extracted net still fits.
cell = drivers[0].getInst()
master = db.findMaster(weak)
if master is None:
    sys.exit(f"make_bad: no master {weak}")
old = cell.getMaster()
if sorted(m.getName() for m in old.getMTerms()) != sorted(m.getName() for m in master.getMTerms()):
    sys.exit(f"make_bad: {cell.getName()} ({old.getName()}) has other pins than {weak}")
if not cell.swapMaster(master):
    sys.exit(f"make_bad: {cell.getName()} could not take {weak}")
print(f"make_bad: {pin} driven by {cell.getName()} as {weak}, was {old.getName()}, {length / 1000:.1f} um of wire")

odb.write_db(db, sys.argv[2])
