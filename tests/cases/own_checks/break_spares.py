import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
centre_x = (core.xMin() + core.xMax()) / 2
centre_y = (core.yMin() + core.yMax()) / 2

# GROUP REMOVED
# The group nearest the core's centre, whose cells then lie a pitch from the next one
groups = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        groups.setdefault(name.split("_")[1], []).append(inst)
if not groups:
    sys.exit("make_bad: no spare cells")


def distance(members):
    box = members[0].getBBox()
    return abs(box.xMin() - centre_x) + abs(box.yMin() - centre_y)


# The database refuses to edit do-not-touch instances and nets, so the marks go first.
removed = min(groups, key=lambda name: distance(groups[name]))
tie_net = block.findNet(f"spare_{removed}_lo")
if tie_net is not None:
    tie_net.setDoNotTouch(False)
for inst in groups.pop(removed):
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
if tie_net is not None:
    odb.dbNet.destroy(tie_net)
print(f"make_bad: group {removed} removed")

# OUTPUT CONNECTED
# A spare inverter of another group drives a new net into a spare input of its own group
used = sorted(groups)[0]
inverter = block.findInst(f"spare_{used}_inv_0")
gate = block.findInst(f"spare_{used}_nand2_0")
if inverter is None or gate is None:
    sys.exit(f"make_bad: group {used} lacks inv_0 or nand2_0")
net = odb.dbNet.create(block, f"spare_{used}_used")
block.findNet(f"spare_{used}_lo").setDoNotTouch(False)
inverter.setDoNotTouch(False)
gate.setDoNotTouch(False)
inverter.findITerm("Y").connect(net)
gate.findITerm("A").disconnect()
gate.findITerm("A").connect(net)
print(f"make_bad: spare_{used}_inv_0/Y connected to spare_{used}_nand2_0/A")

odb.write_db(db, sys.argv[2])
