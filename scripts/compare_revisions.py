# Base and revision comparison

import argparse
import sys

import odb

MOVED_SHARE_MAX = 0.2
# The strip holds one eleventh of the base's free placement area, so the base's starting cells
# fill the revision's rows to 11/10 of the base's starting utilization (about 55% from 50%).
UTILIZATION_RATIO = 11 / 10
UTILIZATION_TOLERANCE = 0.005

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        report("inputs", False, f"{path} holds no design")
        finish()
    return db, chip.getBlock()


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    print(f"compare_revisions: {'FAIL' if failed or not results else 'PASS'}")
    sys.exit(1 if failed or not results else 0)


def pin_shapes(bterm):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes())


def edge_of(bterm, die):
    box = bterm.getBBox()
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Compare the routed base with the revision")
    parser.add_argument("base", help="routed base database")
    parser.add_argument("rev", help="revision database")
    parser.add_argument("--floorplan", help="the base's floorplan database, for the starting utilization")
    arguments = parser.parse_args()
    print(f"compare_revisions: {arguments.base} against {arguments.rev}", flush=True)
    base_db, base = read(arguments.base)
    rev_db, rev = read(arguments.rev)

    # outline: only the east edge moves
    base_die, rev_die = base.getDieArea(), rev.getDieArea()
    base_core, rev_core = base.getCoreArea(), rev.getCoreArea()
    width = base_die.xMax() - rev_die.xMax()
    kept = (base_die.xMin(), base_die.yMin(), base_die.yMax(), base_core.xMin(), base_core.yMin(), base_core.yMax()) \
        == (rev_die.xMin(), rev_die.yMin(), rev_die.yMax(), rev_core.xMin(), rev_core.yMin(), rev_core.yMax())
    report("outline", kept and width > 0 and base_core.xMax() - rev_core.xMax() == width,
           f"die east edge {um(base_die.xMax(), base):.3f} -> {um(rev_die.xMax(), rev):.3f} um, core east edge "
           f"{um(base_core.xMax(), base):.3f} -> {um(rev_core.xMax(), rev):.3f} um, strip {um(width, base):.3f} um; "
           f"west, south and north edges {'kept' if kept else 'changed'}")

    # macros
    macros = [inst for inst in base.getInsts() if inst.getMaster().isBlock()]
    changed = []
    for inst in macros:
        other = rev.findInst(inst.getName())
        if other is None:
            changed.append(f"{inst.getName()} missing")
        elif other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient() \
                or other.getMaster().getName() != inst.getMaster().getName():
            x, y = other.getLocation()
            changed.append(f"{inst.getName()} at ({um(x, rev):.3f}, {um(y, rev):.3f}) {other.getOrient()}")
    names = set(inst.getName() for inst in macros)
    extra = sum(1 for inst in rev.getInsts() if inst.getMaster().isBlock() and inst.getName() not in names)
    report("macros", not changed and extra == 0,
           f"{len(macros) - len(changed)} of {len(macros)} macros at their base place and orientation"
           + (f"; moved or missing: {', '.join(changed[:4])}" if changed else "")
           + (f"; {extra} macros added" if extra > 0 else ""))

    # north, south and west pins
    sides = {}
    for bterm in base.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
            continue
        sides.setdefault(edge_of(bterm, base_die), []).append(bterm)
    for side in ("north", "south", "west"):
        moved = []
        for bterm in sides.get(side, []):
            other = rev.findBTerm(bterm.getName())
            if other is None or pin_shapes(other) != pin_shapes(bterm):
                moved.append(bterm.getName())
        report(f"{side} pins", not moved and sides.get(side),
               f"{len(sides.get(side, [])) - len(moved)} of {len(sides.get(side, []))} pins on the same layer "
               "and coordinates" + (f"; moved: {', '.join(moved[:6])}" if moved else ""))

    # east pins: same order, shifted by the strip width
    east = sides.get("east", [])
    base_order = [bterm.getName() for bterm in sorted(east, key=lambda b: -b.getBBox().yMin())]
    rev_east = [other for other in (rev.findBTerm(name) for name in base_order) if other is not None]
    rev_order = [bterm.getName() for bterm in sorted(rev_east, key=lambda b: -b.getBBox().yMin())]
    off_edge = [bterm.getName() for bterm in rev_east if edge_of(bterm, rev_die) != "east"]
    report("east pin order", bool(east) and base_order == rev_order and not off_edge,
           f"{len(east)} pins on the east edge, north to south from {base_order[0] if east else 'none'} to "
           f"{base_order[-1] if east else 'none'}, " + ("same order" if base_order == rev_order else
                                                        "order changed") +
           (f"; off the new edge: {', '.join(off_edge[:6])}" if off_edge else ""))
    shifted = []
    for bterm in east:
        other = rev.findBTerm(bterm.getName())
        expected = [(layer, left - width, bottom, right - width, top) for layer, left, bottom, right, top in
                    pin_shapes(bterm)]
        if other is None or pin_shapes(other) != expected:
            shifted.append(bterm.getName())
    report("east pin shift", bool(east) and not shifted,
           f"{len(east) - len(shifted)} of {len(east)} pins moved by exactly {um(width, base):.3f} um, "
           "same layer and height" + (f"; otherwise: {', '.join(shifted[:6])}" if shifted else ""))

    # standard cells moved
    cells = [inst for inst in base.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
    moved = 0
    removed = 0
    resized = 0
    for inst in cells:
        other = rev.findInst(inst.getName())
        if other is None:
            removed += 1
            continue
        if other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient():
            moved += 1
        if other.getMaster().getName() != inst.getMaster().getName():
            resized += 1
    names = set(inst.getName() for inst in cells)
    added = sum(1 for inst in rev.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"
                and inst.getName() not in names)
    share = (moved + removed) / len(cells) if cells else 1.0
    print(f"compare_revisions: standard cells (fill and decaps left out): {len(cells)} in the base, {moved} moved, "
          f"{removed} removed, {resized} resized, {added} added", flush=True)
    report("cells moved", bool(cells) and share <= MOVED_SHARE_MAX,
           f"{moved + removed} of {len(cells)} base cells moved or removed, {100 * share:.1f}% "
           f"(at most {100 * MOVED_SHARE_MAX:.0f}%)")

    # starting utilization: the cells of the base's floorplan (scan netlist and taps) over the
    # rows of each revision, which the floorplan leaves beside macros and halos
    if arguments.floorplan:
        _, floorplan = read(arguments.floorplan)
        cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                        for inst in floorplan.getInsts() if not inst.getMaster().isBlock())
        base_rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in base.getRows())
        rev_rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in rev.getRows())
        base_start = cell_area / base_rows
        rev_start = cell_area / rev_rows
        expected = base_start * UTILIZATION_RATIO
        report("starting utilization", abs(rev_start - expected) <= UTILIZATION_TOLERANCE,
               f"{um(um(cell_area, base), base):.0f} um2 of cells at the base's floorplan: "
               f"{100 * base_start:.1f}% of the base's rows ({um(um(base_rows, base), base):.0f} um2), "
               f"{100 * rev_start:.1f}% of the revision's ({um(um(rev_rows, rev), rev):.0f} um2), "
               f"against {100 * expected:.1f}% +- {100 * UTILIZATION_TOLERANCE:.1f}% for a strip of one eleventh")
    finish()


main()
