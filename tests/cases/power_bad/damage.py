"""Writes a power table for a final database, and damaged copies of it that scripts/power_classes.py must reject.

Run inside OpenROAD: openroad -python -exit tests/cases/power_bad/damage.py ODB FOLDER
"""

import os
import sys

import odb

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"{path} holds no design")
    return database, database.getChip().getBlock()


# One row per instance with made-up figures whose parts add up to the total
def table(block):
    rows = []
    for index, instance in enumerate(block.getInsts()):
        parts = [(index % 7 + 1) * 1e-7, (index % 5 + 1) * 1e-7, 1e-9]
        figures = [f"{value:.6e}" for value in parts + [sum(parts)]]
        rows.append("\t".join([instance.getName().replace("\\", ""), instance.getMaster().getName()] + figures))
    return rows


def write(folder, name, lines):
    with open(os.path.join(folder, f"{name}.tsv"), "w") as file:
        file.write("".join(line + "\n" for line in lines))


# A register's clock net that a buffer drives, and that buffer
def clock_leaf(block):
    for instance in block.getInsts():
        if not instance.getMaster().getName().startswith("sg13g2_sdf") or instance.findITerm("CLK").getNet() is None:
            continue
        net = instance.findITerm("CLK").getNet()
        for pin in net.getITerms():
            if pin.getMTerm().getIoType() == "OUTPUT" and pin.getInst().getMaster().getName().startswith("sg13g2_buf_"):
                return net, pin.getInst()
    sys.exit("no register is clocked from a buffer")


def main():
    source, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    database, block = read(source)
    rows = table(block)
    last = rows[-1].split("\t")
    write(folder, "good", [HEADER] + rows)

    # Table faults
    write(folder, "empty", [])
    write(folder, "truncated", [HEADER] + rows[:-1] + [rows[-1][:len(rows[-1]) // 2]])
    write(folder, "cut_figure", [HEADER] + rows[:-1] + ["\t".join(last[:5] + [last[5][:3]])])
    write(folder, "missing_column", [HEADER.replace("\tleakage_w", "")]
          + ["\t".join(row.split("\t")[:4] + row.split("\t")[5:]) for row in rows])
    write(folder, "not_finite", [HEADER] + rows[:-1] + ["\t".join(last[:3] + ["nan"] + last[4:])])
    write(folder, "unknown_instance", [HEADER] + rows + ["\t".join(["no_such_instance"] + last[1:])])
    write(folder, "missing_instance", [HEADER] + rows[:-1])
    write(folder, "duplicate", [HEADER] + rows + [rows[0]])
    write(folder, "other_cell", [HEADER] + rows[:-1] + ["\t".join(last[:1] + ["sg13g2_other_1"] + last[2:])])

    # Database faults, each with a table of its own
    # A NAND gate reads a register's clock net, and so is clock logic that is
    # neither a buffer nor a load.
    clock = clock_leaf(block)[0]
    gate = next(instance for instance in block.getInsts() if instance.getMaster().getName() == "sg13g2_nand2_1")
    gate.findITerm("A").disconnect()
    gate.findITerm("A").connect(clock)
    odb.write_db(database, os.path.join(folder, "clock_logic.odb"))
    write(folder, "clock_logic", [HEADER] + table(block))
    print(f"clock_logic: {gate.getName()} A on {clock.getName()}")

    # A register's clock buffer takes a hold cell's name.
    database, block = read(source)
    clock, buffer = clock_leaf(block)
    print(f"hold_in_tree: {buffer.getName()} ({buffer.getMaster().getName()}) renamed hold999999")
    buffer.rename("hold999999")
    odb.write_db(database, os.path.join(folder, "hold_in_tree.odb"))
    write(folder, "hold_in_tree", [HEADER] + table(block))


main()
