"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import os
import re
import sys

import odb

# Floorplan targets
START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
OUTLINE_ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
SLICE_CHANNEL_RANGE = (140.0, 160.0)
PIN_EDGE_KEEP_OUT = 10.0
SIDE_KEEP_OUT = 5.0
CHANNEL_DENSITY_LIMIT = 0.50
GATE_DENSITY_LIMIT = 0.50
READ_REGISTER_DISTANCE = 30.0
ORIENTATION = {"ramp": "R0", "reference": "MX"}
SLICE_PLACE = {0: ("west", "upper"), 1: ("west", "lower"), 2: ("east", "lower"), 3: ("east", "upper")}

# Layer and scan targets
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
SOC_LAYER = "TopMetal2"
SCAN_CHAINS = 8

results = []


def record(status, check, detail):
    results.append((status, check, detail))


def expect(condition, check, detail):
    record("PASS" if condition else "FAIL", check, detail)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(value):
    return value / DBU


def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def layer_level(name):
    return TECH.findLayer(name).getRoutingLevel()


def find_port(name):
    port = BLOCK.findBTerm(name)
    if port is None and name.endswith("[0]"):
        port = BLOCK.findBTerm(name[:-3])
    return port


# Settings
def check_settings():
    for name, target in (("START_UTILIZATION", START_UTILIZATION), ("OUTLINE_ASPECT", OUTLINE_ASPECT)):
        value = float(os.environ.get(name, "nan"))
        expect(value == target, "settings", f"{name} = {value}, target {target}")
    top = os.environ.get("MAX_ROUTING_LAYER", "")
    expect(top == TOP_SIGNAL_LAYER, "settings", f"MAX_ROUTING_LAYER = {top}, target {TOP_SIGNAL_LAYER}")
    with open(os.environ["PDN_TCL"]) as handle:
        grid = [line.split("#")[0] for line in handle]
    soc_lines = [line.strip() for line in grid if SOC_LAYER in line]
    expect(not soc_lines, "settings", f"power grid script uses {SOC_LAYER}: {len(soc_lines)} lines")


# Outline and utilization
def check_outline(synth_block):
    die = BLOCK.getDieArea()
    core = BLOCK.getCoreArea()
    width = microns(core.dx())
    height = microns(core.dy())
    record("NOTE", "outline", f"die {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um, "
           f"core {width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2)")
    aspect = width / height
    expect(abs(aspect - OUTLINE_ASPECT) <= ASPECT_TOLERANCE * OUTLINE_ASPECT, "outline",
           f"core aspect {aspect:.3f}, target {OUTLINE_ASPECT}")

    # ABC's buffers leave before floorplanning, so the starting area counts without them.
    cells = sum(area(inst.getMaster()) for inst in synth_block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sg13g2_buf_"))
    macros = sum(area(inst.getMaster()) for inst in synth_block.getInsts() if inst.getMaster().isBlock())
    start = (cells + macros) / (width * height)
    expect(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"start {100 * start:.1f}% (synthesized cells {cells:.0f} um2, macros {macros:.0f} um2), "
           f"target {100 * START_UTILIZATION:.0f}%")
    placed = sum(area(inst.getMaster()) for inst in BLOCK.getInsts() if not inst.getMaster().isBlock())
    record("NOTE", "utilization", f"placed {100 * (placed + macros) / (width * height):.1f}% "
           f"(cells {placed:.0f} um2, {len(BLOCK.getInsts())} instances)")


# Macros
def find_slices():
    slices = {}
    for inst in BLOCK.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        kind = "ramp" if "_1P_" in master.getName() else "reference" if "_2P_" in master.getName() else None
        match = re.search(r"\\?\[(\d+)\\?\]", inst.getName())
        if kind is None or match is None:
            record("FAIL", "macros", f"{inst.getName()} ({master.getName()}) is no ramp buffer or reference")
            continue
        slices[(kind, int(match.group(1)))] = inst
    return slices


def check_macros(slices):
    core = BLOCK.getCoreArea()
    grid = TECH.getManufacturingGrid()
    expect(len(slices) == 8, "macros", f"{len(slices)} SRAM macros found, target 8")
    boxes = []
    for (kind, channel), inst in sorted(slices.items()):
        box = inst.getBBox()
        name = f"{kind} {channel}"
        expect(inst.getOrient() == ORIENTATION[kind], "orientation",
               f"{name} is {inst.getOrient()}, target {ORIENTATION[kind]}")
        expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "macros",
               f"{name} status {inst.getPlacementStatus()}")
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        expect(inside, "macros", f"{name} inside the core")
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        expect(on_grid, "macros", f"{name} at ({microns(box.xMin()):.3f}, {microns(box.yMin()):.3f}) on the grid")
        for other_name, other in boxes:
            if overlaps(other, (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                record("FAIL", "macros", f"{name} overlaps {other_name}")
        boxes.append((name, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    for channel, (column, row) in SLICE_PLACE.items():
        ramp = slices.get(("ramp", channel))
        reference = slices.get(("reference", channel))
        if ramp is None or reference is None:
            record("FAIL", "slices", f"channel {channel} lacks a macro")
            continue
        for inst in (ramp, reference):
            box = inst.getBBox()
            edge = box.xMin() == core.xMin() if column == "west" else box.xMax() == core.xMax()
            expect(edge, "slices", f"channel {channel} {inst.getMaster().getName()} flush with the {column} edge")
        gap = microns(ramp.getBBox().yMin() - reference.getBBox().yMax())
        expect(SLICE_CHANNEL_RANGE[0] <= gap <= SLICE_CHANNEL_RANGE[1], "slices",
               f"channel {channel}: ramp buffer {gap:.1f} um above its reference, target "
               f"{SLICE_CHANNEL_RANGE[0]:.0f} to {SLICE_CHANNEL_RANGE[1]:.0f}")
        if row == "lower":
            expect(reference.getBBox().yMin() == core.yMin(), "slices", f"channel {channel} flush with the south edge")
        else:
            below = slices.get(("ramp", 1 if column == "west" else 2))
            if below is not None:
                expect(reference.getBBox().yMin() >= below.getBBox().yMax(), "slices",
                       f"channel {channel} above channel {1 if column == 'west' else 2}")

    top = max(inst.getBBox().yMax() for inst in slices.values())
    west = max(inst.getBBox().xMax() for (kind, channel), inst in slices.items() if channel in (0, 1))
    east = min(inst.getBBox().xMin() for (kind, channel), inst in slices.items() if channel in (2, 3))
    record("NOTE", "slices", f"north band {microns(core.yMax() - top):.1f} um, spine {microns(east - west):.1f} um")


# Keep-outs
def keep_out_boxes(slices):
    boxes = []
    for inst in slices.values():
        box = inst.getBBox()
        margin = SIDE_KEEP_OUT * DBU
        pin_margin = PIN_EDGE_KEEP_OUT * DBU
        pins_down = inst.getOrient() == "R0"
        boxes.append((inst.getName(), (box.xMin() - margin, box.yMin() - (pin_margin if pins_down else margin),
                                       box.xMax() + margin, box.yMax() + (margin if pins_down else pin_margin))))
    return boxes


def check_keep_outs(slices):
    boxes = keep_out_boxes(slices)
    intruders = []
    for inst in BLOCK.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for macro, keep_out in boxes:
            if overlaps(cell, keep_out):
                intruders.append(f"{inst.getName()} near {macro}")
    expect(not intruders, "keep-outs",
           f"{len(intruders)} cells within {PIN_EDGE_KEEP_OUT:.0f} um of a pin edge or {SIDE_KEEP_OUT:.0f} um of "
           f"another macro edge" + (f", first {intruders[0]}" if intruders else ""))


# Pins
def read_pin_order(path):
    order = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                edge, name = line.split()
                order.setdefault(edge, []).append(name)
    return order


def pin_box(port):
    boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def check_pins():
    die = BLOCK.getDieArea()
    order = read_pin_order(os.environ["PIN_ORDER_FILE"])
    listed = set()
    for edge, names in order.items():
        placed = []
        for name in names:
            port = find_port(name)
            if port is None:
                record("FAIL", "pins", f"{name} of the pin-order file is no port")
                continue
            listed.add(port.getName())
            box = pin_box(port)
            if box is None:
                record("FAIL", "pins", f"{name} is not placed")
                continue
            on_edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                       "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[edge]
            if not on_edge:
                record("FAIL", "pin sides", f"{name} is not on the {edge} edge")
            if layer_level(box.getTechLayer().getName()) > layer_level(TOP_SIGNAL_LAYER):
                record("FAIL", "layers", f"{name} on {box.getTechLayer().getName()}")
            placed.append((centre(box), name))
        if edge in ("north", "south"):
            found = [name for position, name in sorted(placed, key=lambda item: item[0][0])]
        else:
            found = [name for position, name in sorted(placed, key=lambda item: -item[0][1])]
        wrong = [(want, got) for want, got in zip([n for p, n in placed], found) if want != got]
        expect(not wrong, "pin order", f"{edge} edge, {len(placed)} pins"
               + (f", first out of order: {wrong[0][1]} where {wrong[0][0]} belongs" if wrong else ""))
    for port in BLOCK.getBTerms():
        supply = port.getSigType() in ("POWER", "GROUND")
        if supply:
            layers = {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
            expect(layers == {SUPPLY_PIN_LAYER}, "layers", f"supply pin {port.getName()} on {sorted(layers)}")
        elif port.getName() not in listed:
            record("FAIL", "pins", f"port {port.getName()} is missing from the pin-order file")
    expect(all(side in ("north", "west") for side in order), "pin sides",
           f"pin-order file uses edges {sorted(order)}")


# Layers
def check_layers():
    on_soc_layer = 0
    for net in BLOCK.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    layers = [shape.getTechVia().getTopLayer()] if shape.getTechVia() else []
                else:
                    layers = [shape.getTechLayer()]
                on_soc_layer += sum(1 for layer in layers if layer is not None and layer.getName() == SOC_LAYER)
    expect(on_soc_layer == 0, "layers", f"{on_soc_layer} supply shapes on {SOC_LAYER}")


# Channel and gate densities
def placed_cells():
    cells = []
    for inst in BLOCK.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cells.append((centre(inst.getBBox()), area(inst.getMaster()), inst))
    return cells


def row_area(box):
    total = 0.0
    for row in BLOCK.getRows():
        rect = row.getBBox()
        width = min(rect.xMax(), box[2]) - max(rect.xMin(), box[0])
        height = min(rect.yMax(), box[3]) - max(rect.yMin(), box[1])
        if width > 0 and height > 0:
            total += microns(width) * microns(height)
    return total


def check_densities(slices, cells):
    for channel in sorted(SLICE_PLACE):
        ramp = slices.get(("ramp", channel))
        reference = slices.get(("reference", channel))
        if ramp is None or reference is None:
            continue
        box = (ramp.getBBox().xMin(), reference.getBBox().yMax(), ramp.getBBox().xMax(), ramp.getBBox().yMin())
        used = sum(size for (x, y), size, inst in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
        free = row_area(box)
        density = used / free if free else 1.0
        expect(density <= CHANNEL_DENSITY_LIMIT, "channel density",
               f"channel {channel}: {100 * density:.1f}% of {free:.0f} um2 of rows, limit "
               f"{100 * CHANNEL_DENSITY_LIMIT:.0f}%")

    gate_cells = [(position, size) for position, size, inst in cells if inst.getName().startswith("u_gate.")]
    if not gate_cells:
        record("FAIL", "gate room", "no u_gate cells")
        return
    gate_area = sum(size for position, size in gate_cells)
    gate_x = sum(position[0] * size for position, size in gate_cells) / gate_area
    gate_y = sum(position[1] * size for position, size in gate_cells) / gate_area
    rooms = [blockage.getBBox() for blockage in BLOCK.getBlockages()
             if blockage.getBBox().xMin() <= gate_x <= blockage.getBBox().xMax()
             and blockage.getBBox().yMin() <= gate_y <= blockage.getBBox().yMax()]
    if not rooms:
        record("FAIL", "gate room", f"no partial blockage over the u_gate cells ({len(gate_cells)} cells)")
        return
    room = rooms[0]
    box = (room.xMin(), room.yMin(), room.xMax(), room.yMax())
    used = sum(size for (x, y), size, inst in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
    inside = sum(1 for (x, y), size in gate_cells if box[0] <= x < box[2] and box[1] <= y < box[3])
    density = used / row_area(box)
    expect(density <= GATE_DENSITY_LIMIT, "gate room",
           f"{microns(box[2] - box[0]):.0f} x {microns(box[3] - box[1]):.0f} um over u_gate at "
           f"{100 * density:.1f}%, limit {100 * GATE_DENSITY_LIMIT:.0f}%, "
           f"{inside} of {len(gate_cells)} u_gate cells inside")


# SRAM read registers
def is_flop(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_sdf") or name.startswith("sg13g2_df")


def check_read_registers(slices):
    for (kind, channel), macro in sorted(slices.items()):
        distances = []
        missing = 0
        for pin in macro.getITerms():
            if not re.match(r"[AB]_DOUT\[", pin.getMTerm().getName()) or pin.getNet() is None:
                continue
            sinks = [sink for sink in pin.getNet().getITerms() if sink.isInputSignal()]
            if not sinks:
                continue
            if len(sinks) == 1 and is_flop(sinks[0].getInst()) and sinks[0].getMTerm().getName() == "D":
                _, pin_x, pin_y = pin.getAvgXY()
                _, flop_x, flop_y = sinks[0].getAvgXY()
                distances.append((microns(abs(pin_x - flop_x) + abs(pin_y - flop_y)), sinks[0].getInst().getName()))
            else:
                missing += 1
        if not distances:
            record("NOTE", "read registers", f"{kind} {channel}: no read register found ({missing} outputs in use)")
            continue
        worst, name = max(distances)
        expect(worst <= READ_REGISTER_DISTANCE, "read registers",
               f"{kind} {channel}: {len(distances)} registers, farthest {worst:.1f} um ({name}), limit "
               f"{READ_REGISTER_DISTANCE:.0f} um" + (f", {missing} outputs without one" if missing else ""))


# Scan
def driver_port(net):
    """Follows a net back through buffers to the port that drives it."""
    for _ in range(64):
        if net is None:
            return None
        for port in net.getBTerms():
            return port.getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def check_scan():
    plain = [inst.getName() for inst in BLOCK.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
    flops = [inst for inst in BLOCK.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    expect(not plain and flops, "scan", f"{len(flops)} scan flops, {len(plain)} plain flops")
    strays = [inst.getName() for inst in flops if driver_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    expect(not strays, "scan", f"{len(flops) - len(strays)} scan enables driven from scan_en"
           + (f", first stray {strays[0]}" if strays else ""))

    open_inputs = [inst for inst in flops if inst.findITerm("SCD").getNet() is None]
    stitched_flow = bool(os.environ.get("SCAN_STITCH_TCL"))
    if not stitched_flow and len(open_inputs) == len(flops):
        record("NOTE", "chains", f"not yet stitched: the flow has no stitching step, all {len(flops)} scan inputs open")
        return
    expect(not open_inputs, "chains", f"{len(open_inputs)} scan inputs open")
    lengths = []
    seen = set()
    for index in range(SCAN_CHAINS):
        port = find_port(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        while net is not None and length <= len(flops):
            nexts = [pin.getInst() for pin in net.getITerms()
                     if pin.getMTerm().getName() == "SCD" and pin.getInst().getName() not in seen]
            if not nexts:
                break
            flop = nexts[0]
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("Q").getNet()
        ends = net is not None and any(port.getName() == f"scan_out[{index}]" for port in net.getBTerms())
        expect(ends, "chains", f"chain {index}: {length} flops, ends at scan_out[{index}]")
        lengths.append(length)
    expect(len(seen) == len(flops), "chains", f"{len(seen)} of {len(flops)} scan flops on a chain")
    if lengths:
        expect(max(lengths) - min(lengths) <= 1, "chains", f"chain lengths {min(lengths)} to {max(lengths)}")


def main():
    global DBU, TECH, BLOCK
    database, BLOCK = load(os.environ["CHECK_DB"])
    TECH = database.getTech()
    DBU = BLOCK.getDbUnitsPerMicron()
    synth_database, synth_block = load(os.environ["CHECK_SYNTH_DB"])

    check_settings()
    check_outline(synth_block)
    slices = find_slices()
    check_macros(slices)
    check_keep_outs(slices)
    check_pins()
    check_layers()
    cells = placed_cells()
    check_densities(slices, cells)
    check_read_registers(slices)
    check_scan()

    lines = [f"{status} {check}: {detail}" for status, check, detail in results]
    failed = sum(1 for status, check, detail in results if status == "FAIL")
    lines.append(f"floorplan check: {failed} failed, {sum(1 for r in results if r[0] == 'PASS')} passed")
    report = os.environ.get("CHECK_REPORT")
    if report:
        os.makedirs(os.path.dirname(report), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
