"""Writes damaged copies of a placed database with spares, which scripts/spare_report.py must reject.

Run inside OpenROAD: openroad -python -exit tests/cases/spare_bad/damage.py PLACED_DB FOLDER
"""

import math
import os
import sys

import odb

FIRST = "spare_000"
UNIT = "u_gate"
BIN = 100.0
BIN_SHARE = 0.05
REACH = 200.0


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"{path} holds no design")
    return database, database.getChip().getBlock()


def spare(block, role):
    inst = block.findInst(f"{FIRST}_{role}")
    if inst is None:
        sys.exit(f"{FIRST}_{role} is not in the database")
    return inst


# Spares are dont_touch, which odb enforces on every edit, so each edit
# lifts the flag first.
def remove(inst):
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)


def centre(block, inst):
    box = inst.getBBox()
    units = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def main():
    source, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)

    def damaged(fault, edit):
        database, block = read(source)
        text = edit(database, block)
        odb.write_db(database, os.path.join(folder, f"{fault}.odb"))
        print(f"{fault}: {text}")

    def removed(database, block):
        remove(spare(block, "nand0"))
        return f"{FIRST}_nand0 removed"

    def moved(database, block):
        inst = spare(block, "flop0")
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 10 * block.getDbUnitsPerMicron(), y)
        inst.setPlacementStatus("FIRM")
        return f"{FIRST}_flop0 moved 10 um east"

    def resized(database, block):
        inst = spare(block, "inv0")
        inst.setDoNotTouch(False)
        inst.swapMaster(database.findMaster("sg13g2_inv_2"))
        inst.setDoNotTouch(True)
        return f"{FIRST}_inv0 resized to sg13g2_inv_2"

    def loose(database, block):
        inst = spare(block, "buf0")
        inst.setDoNotTouch(False)
        inst.setPlacementStatus("PLACED")
        return f"{FIRST}_buf0 placed, not fixed, and not dont_touch"

    # One input of a spare NOR leaves its tie for a design net, and its
    # output stays open.
    def half_wired(database, block):
        inst = spare(block, "nor0")
        register = next(other for other in block.getInsts() if other.getName().startswith(UNIT + ".")
                        and other.findITerm("Q") is not None and other.findITerm("Q").getNet() is not None)
        net = register.findITerm("Q").getNet()
        inst.setDoNotTouch(False)
        inst.findITerm("A").disconnect()
        inst.findITerm("A").connect(net)
        inst.setDoNotTouch(True)
        return f"{FIRST}_nor0 A on {net.getName()}"

    # A buffer between a spare gate's input and its tie
    def buffered_tie(database, block):
        inst = spare(block, "and0")
        pin = inst.findITerm("A")
        tie_net = pin.getNet()
        buffer = odb.dbInst.create(block, database.findMaster("sg13g2_buf_1"), "bad_tie_buffer")
        buffer.setLocation(*inst.getLocation())
        buffer.setPlacementStatus("PLACED")
        net = odb.dbNet.create(block, "bad_tie_buffered")
        buffer.findITerm("A").connect(tie_net)
        buffer.findITerm("X").connect(net)
        inst.setDoNotTouch(False)
        pin.disconnect()
        pin.connect(net)
        inst.setDoNotTouch(True)
        return f"{FIRST}_and0 A through bad_tie_buffer"

    # Every cluster near the unit's densest bin goes, so that bin sees none.
    def unit_short(database, block):
        cells = [centre(block, inst) for inst in block.getInsts()
                 if inst.getName().startswith(UNIT + ".") and not inst.getMaster().isBlock()]
        bins = {}
        for x, y in cells:
            bins.setdefault((math.floor(x / BIN), math.floor(y / BIN)), []).append((x, y))
        points = max(bins.values(), key=len)
        if len(points) < BIN_SHARE * len(cells):
            sys.exit(f"no bin of {UNIT} holds {100 * BIN_SHARE:.0f}% of its cells")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        clusters = {inst.getName()[:len(FIRST)] for inst in block.getInsts() if inst.getName().startswith("spare_")
                    and math.hypot(centre(block, inst)[0] - x, centre(block, inst)[1] - y) <= REACH}
        doomed = [inst for inst in block.getInsts() if inst.getName()[:len(FIRST)] in clusters]
        for inst in doomed:
            remove(inst)
        return f"{len(clusters)} clusters ({len(doomed)} cells) within {REACH:.0f} um of {UNIT} at ({x:.1f}, {y:.1f}) removed"

    def none(database, block):
        doomed = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
        for inst in doomed:
            remove(inst)
        return f"{len(doomed)} spares removed"

    for fault, edit in (("removed", removed), ("moved", moved), ("resized", resized), ("loose", loose),
                        ("half_wired", half_wired), ("buffered_tie", buffered_tie), ("unit_short", unit_short),
                        ("none", none)):
        damaged(fault, edit)


main()
