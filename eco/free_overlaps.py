# Nets whose kept wires lie on changed cells
#
# An ECO keeps the detailed wires of every net whose pins did not change, and the router then
# routes only the nets without wires in its first rounds. A cell that was added, moved or
# resized can land where a kept net has an M1 wire or a V1 via, and the two would short or
# break spacing on M1. This script lists the nets with M1 shapes or V1 vias within a bloat of
# the outline of any changed cell, so that the calling stage removes their wires as well; their
# guides are kept. It reads the databases only and writes the list.

import argparse
import sys

import odb

BIN_UM = 2.0

parser = argparse.ArgumentParser(description="List the nets whose wires lie on changed cells")
parser.add_argument("before", help="database before the change")
parser.add_argument("after", help="database after the change, with the kept wires")
parser.add_argument("out", help="list of net names to free")
parser.add_argument("--bloat-um", type=float, default=0.054,
                    help="margin around each changed cell (default: three M1 pitches' worth)")
arguments = parser.parse_args()


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


_, before = read(arguments.before)
db, block = read(arguments.after)
scale = block.getDbUnitsPerMicron()
bloat = round(arguments.bloat_um * scale)
bin_size = round(BIN_UM * scale)

old = {}
for inst in before.getInsts():
    old[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())

# Outlines of the added, moved and resized cells, in bins
bins = {}
changed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER":
        continue
    entry = old.get(inst.getName())
    if entry is not None and entry == (master.getName(), inst.getLocation(), inst.getOrient()):
        continue
    changed += 1
    box = inst.getBBox()
    outline = (box.xMin() - bloat, box.yMin() - bloat, box.xMax() + bloat, box.yMax() + bloat)
    for bx in range(outline[0] // bin_size, outline[2] // bin_size + 1):
        for by in range(outline[1] // bin_size, outline[3] // bin_size + 1):
            bins.setdefault((bx, by), []).append(outline)


def hits(x_min, y_min, x_max, y_max):
    for bx in range(x_min // bin_size, x_max // bin_size + 1):
        for by in range(y_min // bin_size, y_max // bin_size + 1):
            for left, bottom, right, top in bins.get((bx, by), ()):
                if x_min < right and x_max > left and y_min < top and y_max > bottom:
                    return True
    return False


m1 = db.getTech().findLayer("M1")
if m1 is None:
    sys.exit("free_overlaps: the technology has no layer M1")

freed = []
walked = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    # Every wire is walked: dbWire.getBBox returns a type that the Python binding neither reads
    # nor frees, so it cannot serve as a first filter.
    walked += 1
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    found = False
    while not found and walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layer = via.getBottomLayer() if via is not None else None
            else:
                layer = item.getTechLayer()
            if layer is None or layer.getName() != "M1":
                continue
            if hits(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                found = True
                break
    if found:
        freed.append(net.getName())

with open(arguments.out, "w") as listing:
    for name in sorted(freed):
        print(name, file=listing)
print(f"free_overlaps: {changed} cells added, moved or resized; {walked} nets with wires walked; "
      f"{len(freed)} nets with M1 wires or V1 vias on them, listed in {arguments.out}")
