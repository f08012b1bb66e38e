"""Compares two GDS files of the block layer by layer, without flattening, and tells which masks a change touched.

Run with KLayout's Python: $PYTHON_EXE scripts/gds_layers.py BEFORE.gds AFTER.gds --top jalousie --out REPORT [--metal-only]
"""

import argparse
import collections
import os
import sys

import klayout.db as kdb

# IHP SG13G2 layer names, from the kit's sg13g2.lyp
LAYERS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 10: "Metal2", 14: "pSD", 16: "DigiBnd", 19: "Via1",
    25: "SRAM", 29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 63: "TEXT", 66: "Via4",
    67: "Metal5", 99: "Recog", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 189: "prBoundary",
}
PURPOSES = {0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 22: "filler", 25: "text", 29: "res",
            31: "diode"}
# Datatypes that make up a mask. Pins, texts and markers only annotate it,
# and the recognition and boundary layers make no mask at all.
MASK_DATATYPES = {0, 22}
MARKERS = {16, 25, 63, 99, 189}

# A metal change may touch the signal layers, Metal1 to Metal5 and Via1 to
# Via4. TopMetal1 and TopVia1 carry the grid, and TopMetal2 and TopVia2
# belong to the SoC, so a metal change leaves both alone.
SIGNAL = {8, 19, 10, 29, 30, 49, 50, 66, 67}
GRID = {125, 126}
SOC = {133, 134}
ROUTING = SIGNAL | GRID | SOC


def layer_name(info):
    name = LAYERS.get(info.layer)
    if name is None:
        return f"layer {info.layer}/{info.datatype}"
    if info.datatype != 0:
        name += "." + PURPOSES.get(info.datatype, str(info.datatype))
    return f"{name} {info.layer}/{info.datatype}"


def mask_name(layer):
    return LAYERS.get(layer, f"layer {layer}")


def masks_of(keys):
    return {layer for layer, datatype in keys if datatype in MASK_DATATYPES and layer not in MARKERS}


def some(items, count=5):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


class Report:
    def __init__(self):
        self.lines = []
        self.verdicts = []

    def add(self, text=""):
        self.lines.append(text)

    def verdict(self, status, check, text):
        self.verdicts.append((status, check, text))

    def failed(self):
        return sum(1 for status, check, text in self.verdicts if status == "FAIL")

    def finish(self, path):
        lines = self.lines + [""] + [f"{status} {check}: {text}" for status, check, text in self.verdicts]
        lines.append(f"gds layers: {self.failed()} failed, "
                     f"{sum(1 for status, check, text in self.verdicts if status == 'PASS')} passed")
        text = "\n".join(lines) + "\n"
        print(text, end="")
        if path:
            if os.path.dirname(path):
                os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as file:
                file.write(text)
        sys.exit(1 if self.failed() else 0)


class Side:
    """One GDS file, its top cell and what its cells hold."""

    def __init__(self, path, top):
        self.path = path
        self.layout = kdb.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        self.layers = {(info.layer, info.datatype): index for index, info in
                       ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}
        self.held = {}

    def cell_layers(self, cell):
        """Layers and datatypes in a cell and below it."""
        if cell.cell_index() not in self.held:
            self.held[cell.cell_index()] = {key for key, index in self.layers.items()
                                            if not cell.bbox_per_layer(index).empty()}
        return self.held[cell.cell_index()]

    def is_via(self, cell):
        layers = {layer for layer, datatype in self.cell_layers(cell)}
        return bool(layers) and layers <= ROUTING

    def shapes(self, cell, key):
        index = self.layers.get(key)
        return cell.shapes(index) if index is not None else None


def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return ("box", box.left, box.bottom, box.right, box.top)
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        return ("text", str(shape.text))
    return ("polygon", str(shape.polygon))


def shape_counts(shapes):
    if shapes is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in shapes.each())


def instance_key(side, inst):
    key = (side.layout.cell(inst.cell_index).name, str(inst.dcplx_trans))
    if inst.is_regular_array():
        key += (str(inst.a), str(inst.b), inst.na, inst.nb)
    return key


# Top cell's instances
# Instances of cells that hold only routing layers are vias, which belong to
# the metal layers. Every other instance is a cell of the base.
def instances(side):
    cells, vias = collections.Counter(), collections.Counter()
    for inst in side.top.each_inst():
        child = side.layout.cell(inst.cell_index)
        (vias if side.is_via(child) else cells)[instance_key(side, inst)] += 1
    return cells, vias


def difference(before, after):
    return after - before, before - after


def by_cell(counter):
    totals = collections.Counter()
    for key, count in counter.items():
        totals[key[0]] += count
    return totals


def compare_instances(before, after, report):
    cells_before, vias_before = instances(before)
    cells_after, vias_after = instances(after)
    report.add(f"Top cell instances: {sum(cells_before.values()):,} cells and {sum(vias_before.values()):,} vias "
               f"before, {sum(cells_after.values()):,} cells and {sum(vias_after.values()):,} vias after")
    added, removed = difference(cells_before, cells_after)
    names_added, names_removed = by_cell(added), by_cell(removed)
    if added or removed:
        report.add("  cells added and removed, a move counting as both: "
                   + some((f"{name} +{names_added[name]:,} -{names_removed[name]:,}"
                           for name in sorted(set(names_added) | set(names_removed))), 8))
        for label, items in (("added", added), ("removed", removed)):
            if items:
                name, trans, *array = min(items)
                report.add(f"  first {label}: {name} at {trans}")
    via_added, via_removed = (by_cell(items) for items in difference(vias_before, vias_after))
    changed_vias = sorted(set(via_added) | set(via_removed))
    for name in changed_vias:
        report.add(f"  via {name}: {via_added[name]:,} added, {via_removed[name]:,} removed")
    return added, removed, changed_vias


# Top cell's own shapes, layer by layer
def compare_shapes(before, after, report):
    keys = sorted(set(before.layers) | set(after.layers))
    report.add("")
    report.add("Top cell's own shapes")
    report.add(f"{'layer':28s} {'before':>10s} {'after':>10s} {'added':>9s} {'removed':>9s} {'XOR um2':>12s}")
    changed = []
    square = after.layout.dbu ** 2
    for key in keys:
        shapes_before = before.shapes(before.top, key)
        shapes_after = after.shapes(after.top, key)
        counts_before = shape_counts(shapes_before)
        counts_after = shape_counts(shapes_after)
        if not counts_before and not counts_after:
            continue
        added, removed = difference(counts_before, counts_after)
        area = 0.0
        if added or removed:
            region_before = kdb.Region(shapes_before) if shapes_before is not None else kdb.Region()
            region_after = kdb.Region(shapes_after) if shapes_after is not None else kdb.Region()
            area = (region_before ^ region_after).area() * square
            changed.append(key)
        report.add(f"{layer_name(kdb.LayerInfo(*key)):28s} {sum(counts_before.values()):10,d} "
                   f"{sum(counts_after.values()):10,d} {sum(added.values()):9,d} {sum(removed.values()):9,d} "
                   f"{area:12.3f}")
    return changed


# Subcells of both files
# ORFS writes cells and vias as subcells, so those of one name must match.
# Each is compared by its own shapes, layer by layer, and its instances.
def same_cell(before, after, cell_before, cell_after):
    differing = set()
    for key in set(before.layers) | set(after.layers):
        shapes_before = before.shapes(cell_before, key)
        shapes_after = after.shapes(cell_after, key)
        region_before = kdb.Region(shapes_before) if shapes_before is not None else kdb.Region()
        region_after = kdb.Region(shapes_after) if shapes_after is not None else kdb.Region()
        texts_before = sorted(str(shape.text) for shape in shapes_before.each(kdb.Shapes.STexts)) \
            if shapes_before is not None else []
        texts_after = sorted(str(shape.text) for shape in shapes_after.each(kdb.Shapes.STexts)) \
            if shapes_after is not None else []
        if not (region_before ^ region_after).is_empty() or texts_before != texts_after:
            differing.add(key)
    children = [collections.Counter(instance_key(side, inst) for inst in cell.each_inst())
                for side, cell in ((before, cell_before), (after, cell_after))]
    return differing, children[0] != children[1]


def compare_subcells(before, after, report, metal_only):
    names_before = {cell.name for cell in before.layout.each_cell() if cell.cell_index() != before.top.cell_index()}
    names_after = {cell.name for cell in after.layout.each_cell() if cell.cell_index() != after.top.cell_index()}
    common = sorted(names_before & names_after)
    added = sorted(names_after - names_before)
    removed = sorted(names_before - names_after)
    differing = []
    touched = set()
    for name in common:
        layers, children = same_cell(before, after, before.layout.cell(name), after.layout.cell(name))
        touched |= layers
        if layers or children:
            differing.append(f"{name} (" + ", ".join([layer_name(kdb.LayerInfo(*key)) for key in sorted(layers)]
                                                     + (["its instances"] if children else [])) + ")")
    report.add("")
    report.add(f"Subcells: {len(names_before)} before, {len(names_after)} after, {len(common)} in both, "
               f"{len(common) - len(differing)} of them identical")
    base_added = []
    for name in added:
        cell = after.layout.cell(name)
        kind = "via" if after.is_via(cell) else "cell with base layers"
        report.add(f"  added {kind}: {name} ("
                   + ", ".join(mask_name(layer) for layer in sorted(masks_of(after.cell_layers(cell)))) + ")")
        if kind != "via":
            base_added.append(name)
    for name in removed:
        report.add(f"  removed: {name}")
    report.verdict("FAIL" if differing else "PASS", "subcells",
                   f"{len(differing)} of {len(common)} subcells of one name differ"
                   + (f": {some(differing, 3)}" if differing else ""))
    if base_added:
        report.verdict("FAIL" if metal_only else "NOTE", "subcells",
                       f"cells with base layers added ({len(base_added)}): {some(base_added)}")
    elif added:
        report.verdict("NOTE", "subcells", f"vias added ({len(added)}): {some(added)}")
    return touched


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files of the block layer by layer")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any change outside the signal metal and via layers")
    arguments = parser.parse_args()

    report = Report()
    report.add(f"GDS layers of {arguments.top}: {arguments.before} against {arguments.after}")
    sides = []
    for path in (arguments.before, arguments.after):
        if not os.path.isfile(path):
            report.verdict("FAIL", "input", f"no GDS file at {path}")
            continue
        try:
            side = Side(path, arguments.top)
        except RuntimeError as error:
            report.verdict("FAIL", "input", f"{path} cannot be read: {error}")
            continue
        if side.top is None:
            report.verdict("FAIL", "input", f"{path} has no cell {arguments.top}")
            continue
        sides.append(side)
    if len(sides) != 2:
        report.finish(arguments.out)
    before, after = sides
    if before.layout.dbu != after.layout.dbu:
        report.verdict("FAIL", "input", f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")
        report.finish(arguments.out)

    cells_added, cells_removed, changed_vias = compare_instances(before, after, report)
    changed_cells = sorted(set(by_cell(cells_added)) | set(by_cell(cells_removed)))
    changed_shapes = compare_shapes(before, after, report)
    redefined = compare_subcells(before, after, report, arguments.metal_only)

    # Masks and markers that changed
    touched = set(changed_shapes) | redefined
    for name in changed_vias + changed_cells:
        side = after if after.layout.cell(name) else before
        touched |= side.cell_layers(side.layout.cell(name))
    masks = masks_of(touched)
    markers = sorted(key for key in touched if key[1] not in MASK_DATATYPES or key[0] in MARKERS)
    report.add("")
    report.add("Masks changed: " + (", ".join(f"{mask_name(layer)} {layer}" for layer in sorted(masks)) or "none"))
    report.add("Pins, texts and markers changed: "
               + (", ".join(layer_name(kdb.LayerInfo(*key)) for key in sorted(markers)) or "none"))

    # Judgement of a metal change
    status = "FAIL" if arguments.metal_only else "NOTE"
    moved = sum(cells_added.values()) + sum(cells_removed.values())
    report.verdict(status if moved else "PASS", "instances",
                   f"cell instances: {sum(cells_added.values()):,} added or moved to, "
                   f"{sum(cells_removed.values()):,} removed or moved from")
    touched = {layer for layer, datatype in touched}
    base = sorted(touched - ROUTING)
    report.verdict(status if base else "PASS", "base layers",
                   "changed: " + ", ".join(mask_name(layer) for layer in base) if base else "none changed")
    grid = sorted(touched & (GRID | SOC))
    report.verdict(status if grid else "PASS", "grid",
                   ("changed: " + ", ".join(mask_name(layer) for layer in grid)) if grid
                   else "TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged")
    report.finish(arguments.out)


main()
