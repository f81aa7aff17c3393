import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# FLIPPED MACRO
# u_hist_1 turns its pins away from the channel that it shares with u_hist_0.
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getName().replace("/", ".") == "u_hist_1.u_macro":
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus(status)

# SWAPPED PINS
# smp_data[0] and smp_data[1] trade places on the west edge.
first = block.findBTerm("smp_data[0]").getBPins()[0]
second = block.findBTerm("smp_data[1]").getBPins()[0]
first_box = first.getBoxes()[0]
second_box = second.getBoxes()[0]
first_rect = (first_box.getTechLayer(), first_box.xMin(), first_box.yMin(), first_box.xMax(), first_box.yMax())
second_rect = (second_box.getTechLayer(), second_box.xMin(), second_box.yMin(), second_box.xMax(), second_box.yMax())
for bpin, rect in ((first, second_rect), (second, first_rect)):
    status = bpin.getPlacementStatus()
    odb.dbBox.destroy(bpin.getBoxes()[0])
    odb.dbBox.create(bpin, *rect)
    bpin.setPlacementStatus(status)

odb.write_db(db, sys.argv[2])
