# Damaged revision for the comparison's bad case

import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: revision_bad.py REV.odb BAD.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()

# Move one macro a row up
macro = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
x, y = macro.getLocation()
macro.setLocation(x, y + 270)
macro.setPlacementStatus(status)
print(f"revision_bad: moved macro {macro.getName()} up by 0.27 um")

# Swap the two northernmost east pins
east = sorted((bterm for bterm in block.getBTerms()
               if bterm.getBPins() and bterm.getSigType() not in ("POWER", "GROUND")
               and bterm.getBBox().xMax() == die.xMax()), key=lambda bterm: -bterm.getBBox().yMin())
first, second = east[0], east[1]
shapes = {}
for bterm in (first, second):
    bpin = bterm.getBPins()[0]
    shapes[bterm.getName()] = ([(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                for box in bpin.getBoxes()], bpin.getPlacementStatus())
    odb.dbBPin_destroy(bpin)
for bterm, other in ((first, second), (second, first)):
    boxes, status = shapes[other.getName()]
    bpin = odb.dbBPin_create(bterm)
    for layer, left, bottom, right, top in boxes:
        odb.dbBox_create(bpin, layer, left, bottom, right, top)
    bpin.setPlacementStatus(status)
print(f"revision_bad: swapped east pins {first.getName()} and {second.getName()}")

# Remove the northernmost rows, 3% of the row area, as if the strip had been cut too wide
rows = sorted(block.getRows(), key=lambda row: -row.getBBox().yMin())
total = sum(row.getBBox().dx() * row.getBBox().dy() for row in rows)
removed = 0
count = 0
for row in rows:
    if removed >= 0.03 * total:
        break
    removed += row.getBBox().dx() * row.getBBox().dy()
    odb.dbRow_destroy(row)
    count += 1
print(f"revision_bad: removed the {count} northernmost rows, {100 * removed / total:.1f}% of the row area")

odb.write_db(db, sys.argv[2])
print(f"revision_bad: wrote {sys.argv[2]}")
