"""Writes a small block GDS, a metal change of it and damaged copies, for scripts/gds_layers.py --metal-only.

Run with KLayout's Python: $PYTHON_EXE tests/cases/gds_bad/make_pairs.py FOLDER
"""

import os
import sys

import klayout.db as kdb

TOP = "jalousie"
ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, METAL1_PIN, METAL1_TEXT = (8, 0), (8, 2), (8, 25)
VIA1, METAL2, VIA2, METAL3 = (19, 0), (10, 0), (29, 0), (30, 0)
METAL5, TOPVIA1, TOPMETAL1 = (67, 0), (125, 0), (126, 0)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top))


def place(top, cell, x, y, mirror=False):
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DTrans.M0 if mirror else kdb.DTrans.R0, x, y)))


# The base: one inverter-like cell placed in two rows, Metal1 to Metal2 vias,
# Metal2 wires and a TopMetal1 strap on its via stack
def base(inverter_activ=(0.3, 0.3, 1.6, 1.2)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    inverter = layout.create_cell("cell_inv_1")
    box(inverter, layout, ACTIV, *inverter_activ)
    box(inverter, layout, GATPOLY, 0.8, 0.1, 1.0, 3.6)
    box(inverter, layout, CONT, 0.4, 0.5, 0.56, 0.66)
    box(inverter, layout, METAL1, 0.3, 0.4, 0.7, 3.4)
    box(inverter, layout, METAL1_PIN, 0.3, 0.4, 0.7, 3.4)
    inverter.shapes(layout.layer(*METAL1_TEXT)).insert(kdb.DText("Y", 0.5, 1.0))

    via1 = layout.create_cell("VIA_Via1_XY")
    box(via1, layout, METAL1, -0.15, -0.1, 0.15, 0.1)
    box(via1, layout, VIA1, -0.095, -0.095, 0.095, 0.095)
    box(via1, layout, METAL2, -0.1, -0.15, 0.1, 0.15)

    grid_via = layout.create_cell("VIA_via5_6_3000_440")
    box(grid_via, layout, METAL5, -1.5, -0.22, 1.5, 0.22)
    box(grid_via, layout, TOPVIA1, -0.21, -0.21, 0.21, 0.21)
    box(grid_via, layout, TOPMETAL1, -1.5, -0.5, 1.5, 0.5)

    for index, (x, y) in enumerate(((2.0, 2.0), (6.0, 2.0), (2.0, 9.56), (6.0, 9.56))):
        place(top, inverter, x, y, mirror=index >= 2)
        place(top, via1, x + 0.5, y + 1.0)
        box(top, layout, METAL2, x + 0.4, y + 0.85, x + 0.6, y + 5.0)
    place(top, grid_via, 10.0, 5.0)
    box(top, layout, METAL5, 0.0, 4.78, 20.0, 5.22)
    box(top, layout, TOPMETAL1, 8.5, 0.0, 11.5, 15.0)
    return layout, top


def write(layout, folder, name):
    layout.write(os.path.join(folder, f"{name}.gds"))
    print(f"{name}.gds")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layout, top = base()
    write(layout, folder, "base")

    # A metal change: a new Metal2 wire with its via, and a Metal2 to Metal3
    # via that the base did not hold, on a new Metal3 wire
    layout, top = base()
    place(top, layout.cell("VIA_Via1_XY"), 4.5, 3.0)
    box(top, layout, METAL2, 4.4, 2.85, 4.6, 7.0)
    via2 = layout.create_cell("VIA_Via2_YX")
    box(via2, layout, METAL2, -0.15, -0.1, 0.15, 0.1)
    box(via2, layout, VIA2, -0.095, -0.095, 0.095, 0.095)
    box(via2, layout, METAL3, -0.1, -0.15, 0.1, 0.15)
    place(top, via2, 4.5, 6.8)
    box(top, layout, METAL3, 4.4, 6.65, 12.0, 6.95)
    write(layout, folder, "metal")

    # A cell moved by one site
    layout, top = base()
    inst = next(inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == "cell_inv_1")
    inst.transform(kdb.DTrans(0.48, 0.0))
    write(layout, folder, "moved")

    # A new cell beside the others
    layout, top = base()
    place(top, layout.cell("cell_inv_1"), 14.0, 2.0)
    write(layout, folder, "added_cell")

    # A poly shape drawn in the top cell
    layout, top = base()
    box(top, layout, GATPOLY, 12.0, 2.0, 12.2, 5.0)
    write(layout, folder, "base_layer")

    # The grid's TopMetal1 strap made wider
    layout, top = base()
    top.shapes(layout.layer(*TOPMETAL1)).clear()
    box(top, layout, TOPMETAL1, 8.0, 0.0, 12.0, 15.0)
    write(layout, folder, "grid")

    # The same cell name with another Activ
    layout, top = base(inverter_activ=(0.3, 0.3, 1.7, 1.2))
    write(layout, folder, "redefined")


main()
