"""Spare cells of a placed or finished block: clusters, their state, their reach from the control units, and that none moved.

Run inside OpenROAD: openroad -python -exit scripts/spare_report.py DB [--reference PLACED_DB] --out REPORT
"""

import argparse
import math
import os
import re
import sys

import odb

# Cluster contents
FLOP = "sg13g2_sdfrbpq_1"
MUX = "sg13g2_mux2_1"
DIODE = "sg13g2_antennanp"
CLUSTER = {
    "flop0": FLOP, "flop1": FLOP,
    "mux0": MUX, "mux1": MUX,
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1",
    "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "and0": "sg13g2_and2_1", "or0": "sg13g2_or2_1", "xor0": "sg13g2_xor2_1", "ao0": "sg13g2_a21o_1",
    "buf0": "sg13g2_buf_4",
    "diode0": DIODE, "diode1": DIODE,
}
SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)")
KINDS = ("flops", "muxes", "gates", "diodes")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
INVERTER = "sg13g2_inv_"
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_OUT_PORT = re.compile(r"scan_out\[\d+\]")
UNITS = ("u_gate", "u_output", "u_input", "u_ramp_buffer")
# The ramp buffer's data banks lie along the SRAM pin rows, and its control
# is the rest of its registers
DATA_BANKS = ("stage_data_q", "read_data", "even_q", "odd_q", "sample_q")

# Reach of the control units
# The B stepping's change was 14 new flops, a multiplexer for each and about
# 70 other gates, so every busy part of a control unit must find a change of
# that size free nearby.
NEED_FLOPS = 14
NEED_MUXES = 14
NEED_GATES = 70
# Reach, bin and share as spare placement works to them (SPARE_BIN and
# SPARE_BIN_SHARE; placement keeps 20 um inside this reach), judged on each
# unit's registers, which keep their names through the flow
REACH = 200.0
BIN = 100.0
BIN_SHARE = 0.05
# Macro halos across and along the macros, as the floorplan sets them
SRAM_HALO = "10 15"


class Report:
    def __init__(self):
        self.lines = []
        self.verdicts = []

    def add(self, text=""):
        self.lines.append(text)

    def expect(self, condition, check, text):
        self.verdicts.append(("PASS" if condition else "FAIL", check, text))

    def fail(self, check, text):
        self.expect(False, check, text)

    def failed(self):
        return sum(1 for status, check, text in self.verdicts if status == "FAIL")

    def write(self, path):
        lines = self.lines + [""] + [f"{status} {check}: {text}" for status, check, text in self.verdicts]
        passed = len(self.verdicts) - self.failed()
        lines.append(f"spare report: {self.failed()} failed, {passed} passed")
        text = "\n".join(lines) + "\n"
        print(text, end="")
        if path:
            folder = os.path.dirname(path)
            if folder:
                os.makedirs(folder, exist_ok=True)
            with open(path, "w") as file:
                file.write(text)


def finish(report, path):
    report.write(path)
    sys.exit(1 if report.failed() else 0)


def load(report, path, role):
    if not os.path.isfile(path):
        report.fail("database", f"no {role} database at {path}")
        return None
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None or database.getChip().getBlock() is None:
        report.fail("database", f"{path} holds no design")
        return None
    return database.getChip().getBlock()


# Masters
class Master:
    def __init__(self, master):
        self.name = master.getName()
        self.macro = master.isBlock()
        self.filler = master.getType() == "CORE_SPACER"
        self.area = master.getWidth() * master.getHeight()
        pins = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
        self.inputs = [term.getName() for term in pins if term.getIoType() == "INPUT"]
        self.outputs = [term.getName() for term in pins if term.getIoType() == "OUTPUT"]
        self.single = len(self.inputs) == 1 and len(self.outputs) == 1 and not self.macro


class Design:
    def __init__(self, block):
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        self.masters = {}
        for inst in block.getInsts():
            name = inst.getMaster().getName()
            if name not in self.masters:
                self.masters[name] = Master(inst.getMaster())

        # Chains are stitched at the clock-tree stage, so a placed database
        # has every scan input open, the spares' as well.
        self.stitched = any(inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is not None
                            for inst in block.getInsts() if not inst.getName().startswith("spare_"))

    def master(self, inst):
        return self.masters[inst.getMaster().getName()]

    def microns(self, value):
        return value / self.units

    def centre(self, inst):
        box = inst.getBBox()
        return (self.microns(box.xMin() + box.xMax()) / 2, self.microns(box.yMin() + box.yMax()) / 2)

    # Constant nets
    # Global placement's design repair may buffer a tie net whose loads are
    # not all dont_touch, so a constant is followed back through buffers and
    # inverters, and the cells passed are returned with its value.
    def constant(self, net):
        """The value, low or high, that tie cells hold a net at, and the cells between, or (None, [])."""
        passed = []
        inverted = False
        while net is not None and not net.getBTerms() and len(passed) < 16:
            drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            master = self.master(inst)
            if master.name in (TIE_LOW, TIE_HIGH):
                return ("high" if (master.name == TIE_HIGH) != inverted else "low"), passed
            if not master.single:
                break
            passed.append(inst.getName())
            inverted ^= master.name.startswith(INVERTER)
            net = inst.findITerm(master.inputs[0]).getNet()
        return None, []

    @staticmethod
    def loads(net, inst):
        if net is None:
            return []
        return [pin for pin in net.getITerms() if pin.isInputSignal() and pin.getInst().getId() != inst.getId()] \
            + list(net.getBTerms())

    # Loads beyond buffers
    # The scan stitch puts a buffer at each scan_out port, and design repair
    # may buffer a long scan net, so loads are followed through single-input
    # cells to the pins and ports where they end.
    def final_loads(self, net, inst):
        found = []
        queue = [(net, inst)]
        seen = set()
        while queue:
            net, driver = queue.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for load in self.loads(net, driver):
                if isinstance(load, odb.dbITerm) and self.master(load.getInst()).single:
                    following = load.getInst().findITerm(self.master(load.getInst()).outputs[0])
                    queue.append((following.getNet(), load.getInst()))
                else:
                    found.append(load)
        return found

    # Nets reached from a port through buffers, inverters and clock gates
    def reached_from(self, port_name):
        port = self.block.findBTerm(port_name)
        if port is None or port.getNet() is None:
            return set()
        reached = {port.getNet().getId()}
        queue = [port.getNet()]
        while queue:
            net = queue.pop()
            for pin in net.getITerms():
                if not pin.isInputSignal():
                    continue
                inst = pin.getInst()
                master = self.master(inst)
                if master.single:
                    following = inst.findITerm(master.outputs[0]).getNet()
                elif "GCLK" in master.outputs and pin.getMTerm().getName() == "CLK":
                    following = inst.findITerm("GCLK").getNet()
                else:
                    continue
                if following is not None and following.getId() not in reached:
                    reached.add(following.getId())
                    queue.append(following)
        return reached


def pin_net(inst, name):
    pin = inst.findITerm(name)
    return pin.getNet() if pin is not None else None


def pin_names(pins):
    names = []
    for pin in pins:
        if isinstance(pin, odb.dbITerm):
            names.append(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}")
        else:
            names.append(pin.getName())
    return ", ".join(sorted(names)[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def source(design, inst, name):
    net = pin_net(inst, name)
    if net is None:
        return "nothing"
    value, passed = design.constant(net)
    return f"tie {value}" + (f" through {', '.join(passed)}" if passed else "") if value else f"net {net.getName()}"


def kind_of(master):
    return {FLOP: "flops", MUX: "muxes", DIODE: "diodes"}.get(master, "gates")


# State of one spare
# A free spare has its inputs on ties and its output open, a used one drives
# something and has left the ties. Anything between is a problem. Inputs
# held through other cells are returned apart, as pin and cells.
def flop_state(design, inst, clocks, scan_enables):
    problems = []
    clock = pin_net(inst, "CLK")
    if clock is None or clock.getId() not in clocks:
        problems.append("CLK is not on the clock")
    enable = pin_net(inst, "SCE")
    if enable is None or enable.getId() not in scan_enables:
        problems.append("SCE is not on the scan enable")
    if pin_net(inst, "SCD") is None and design.stitched:
        problems.append("SCD is open")
    data, data_passed = design.constant(pin_net(inst, "D"))
    reset, reset_passed = design.constant(pin_net(inst, "RESET_B"))
    logic = [load for load in design.final_loads(pin_net(inst, "Q"), inst)
             if not (isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SCD")
             and not (isinstance(load, odb.dbBTerm) and SCAN_OUT_PORT.fullmatch(load.getName()))]
    buffered = [(name, passed) for name, passed in (("D", data_passed), ("RESET_B", reset_passed)) if passed]
    if data == "low" and reset == "high" and not logic:
        return "free", problems, buffered
    if data is None and pin_net(inst, "D") is not None and pin_net(inst, "RESET_B") is not None and logic:
        return "used", problems, []
    problems.append(f"D on {source(design, inst, 'D')}, RESET_B on {source(design, inst, 'RESET_B')}, "
                    f"Q drives {pin_names(logic) if logic else 'only the scan chain'}")
    return None, problems, []


def gate_state(design, inst):
    master = design.master(inst)
    if master.name == DIODE:
        net = pin_net(inst, master.inputs[0])
        return ("used" if net is not None and design.loads(net, inst) else "free"), [], []
    nets = {name: pin_net(inst, name) for name in master.inputs}
    constants = {name: design.constant(net) for name, net in nets.items()}
    floating = [name for name, net in nets.items() if net is None]
    tied = [name for name, (value, passed) in constants.items() if value]
    buffered = [(name, passed) for name, (value, passed) in constants.items() if passed]
    loads = [load for name in master.outputs for load in design.loads(pin_net(inst, name), inst)]
    if floating:
        return None, [f"inputs {', '.join(floating)} open"], []
    if len(tied) == len(nets) and not loads:
        return "free", [], buffered
    if len(tied) < len(nets) and loads:
        return "used", [], []
    if loads:
        return None, [f"every input tied, yet drives {pin_names(loads)}"], []
    return None, [f"inputs {', '.join(sorted(set(nets) - set(tied)))} off the ties, output open"], []


# Regions, as flow/cluster_procs.tcl draws them
def macro_boxes(design, halo):
    boxes = []
    for inst in design.block.getInsts():
        if not design.master(inst).macro:
            continue
        box = inst.getBBox()
        boxes.append((design.microns(box.xMin()) - halo[0], design.microns(box.yMin()) - halo[1],
                      design.microns(box.xMax()) + halo[0], design.microns(box.yMax()) + halo[1], inst.getName()))
    return boxes


def short_name(macro):
    return macro.replace("\\", "").removesuffix(".u_sram.u_macro")


# A slice channel lies between the ramp buffer and the reference of one
# channel. Other pairs leave only pockets beside a narrower macro.
def channel_name(below, above):
    indices = [re.search(r"\[(\d+)\\?\]", name) for name in (below, above)]
    if all(indices) and indices[0].group(1) == indices[1].group(1):
        return f"channel {indices[0].group(1)}"
    return f"between {short_name(below)} and {short_name(above)}"


# A point inside a box counts on the side of the nearer edge, and one with a
# macro straight above and another straight below lies in their channel.
def region_of(boxes, x, y):
    for left, bottom, right, top, name in boxes:
        if left <= x <= right and bottom < y < top:
            y = bottom - 1e-3 if y - bottom < top - y else top + 1e-3
            break
    above = below = None
    for left, bottom, right, top, name in boxes:
        if x < left or x > right:
            continue
        if bottom >= y and (above is None or bottom < above[0]):
            above = (bottom, name)
        if top <= y and (below is None or top > below[0]):
            below = (top, name)
    if above and below:
        return channel_name(below[1], above[1])
    if boxes and y > max(box[3] for box in boxes):
        return "north band"
    return "spine"


def region_order(name):
    order = {"north band": 0, "spine": 1}
    return (order.get(name, 3 if name.startswith("between ") else 2), name)


# Spares
class Spare:
    def __init__(self, inst, cluster, role):
        self.inst = inst
        self.name = inst.getName()
        self.cluster = cluster
        self.role = role
        self.kind = kind_of(CLUSTER.get(role, ""))
        self.state = None
        self.position = None


def find_spares(design, report):
    spares = []
    for inst in design.block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match is None or match.group(2) not in CLUSTER:
            report.fail("cluster", f"{name} ({inst.getMaster().getName()}) is no spare of a cluster")
            continue
        spares.append(Spare(inst, int(match.group(1)), match.group(2)))
    return spares


def check_spares(design, spares, report):
    clocks = design.reached_from(CLOCK_PORT)
    scan_enables = design.reached_from(SCAN_ENABLE_PORT)
    if not clocks:
        report.fail("cluster", f"no net on the port {CLOCK_PORT}")
    if not scan_enables:
        report.fail("cluster", f"no net on the port {SCAN_ENABLE_PORT}")

    clusters = {}
    faulty = 0
    buffered = []
    for spare in spares:
        clusters.setdefault(spare.cluster, {})[spare.role] = spare
    for number, members in sorted(clusters.items()):
        problems = []
        missing = sorted(set(CLUSTER) - set(members))
        if missing:
            problems.append(f"lacks {', '.join(missing)}")
        for role, spare in sorted(members.items()):
            inst = spare.inst
            master = inst.getMaster().getName()
            spare.position = design.centre(inst)
            if master != CLUSTER[role]:
                problems.append(f"{spare.name} is {master}, not {CLUSTER[role]}")
            if not inst.isFixed():
                problems.append(f"{spare.name} is {inst.getPlacementStatus()}, not fixed")
            if master != FLOP and not inst.isDoNotTouch():
                problems.append(f"{spare.name} is not dont_touch")
            if spare.kind == "flops" and master == FLOP:
                spare.state, found, held = flop_state(design, inst, clocks, scan_enables)
            elif master == CLUSTER[role]:
                spare.state, found, held = gate_state(design, inst)
            else:
                found, held = [], []
            problems += [f"{spare.name}: {text}" for text in found]
            buffered += [(spare.kind, f"{spare.name}/{pin} through {', '.join(passed)}") for pin, passed in held]
        if problems:
            report.fail("cluster", f"spare_{number:03d}: " + "; ".join(problems))
            faulty += 1
    if not faulty:
        report.expect(True, "cluster", f"all {len(clusters)} clusters whole ({len(CLUSTER)} cells), fixed, "
                      f"gates dont_touch, every spare free or used")
    by_kind = ", ".join(f"{kind} {sum(1 for found, text in buffered if found == kind)}" for kind in KINDS[:3])
    report.expect(not buffered, "ties", f"spare inputs held through other cells: {len(buffered)} ({by_kind})"
                  + (f", such as {'; '.join(text for kind, text in buffered[:3])}" if buffered else ""))
    return clusters


# Count, mix and area
def mix_by_region(design, spares, clusters, boxes, report):
    regions = {}
    for inst in design.block.getInsts():
        master = design.master(inst)
        if not master.macro and not master.filler and inst.isPlaced():
            regions.setdefault(region_of(boxes, *design.centre(inst)), 0)
    columns = ["clusters", "cells"] + [f"{kind} free" for kind in KINDS] + ["used"]
    rows = {region: dict.fromkeys(columns, 0) for region in regions}
    for members in clusters.values():
        points = [spare.position for spare in members.values()]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        rows.setdefault(region_of(boxes, x, y), dict.fromkeys(columns, 0))["clusters"] += 1
    for spare in spares:
        row = rows.setdefault(region_of(boxes, *spare.position), dict.fromkeys(columns, 0))
        row["cells"] += 1
        if spare.state == "free":
            row[f"{spare.kind} free"] += 1
        elif spare.state == "used":
            row["used"] += 1

    report.add("Spares by region (cells by their own centre, clusters by theirs)")
    width = max(len(region) for region in rows) + 2
    report.add(f"{'region':{width}s}" + "".join(f"{column:>12s}" for column in columns))
    for region in sorted(rows, key=region_order):
        report.add(f"{region:{width}s}" + "".join(f"{rows[region][column]:12d}" for column in columns))
    report.add(f"{'total':{width}s}" + "".join(f"{sum(row[column] for row in rows.values()):12d}" for column in columns))

    # Pockets beside a narrower macro are too small for a cluster of their own.
    regions = [region for region in sorted(rows, key=region_order) if not region.startswith("between ")]
    empty = [region for region in regions if rows[region]["clusters"] == 0]
    report.expect(not empty, "count", f"{len(regions)} regions (north band, spine, slice channels), "
                  + (f"without a spare cluster: {', '.join(empty)}" if empty else "each with spare clusters"))


def area_share(design, spares, report):
    spare_area = sum(design.master(spare.inst).area for spare in spares)
    cell_area = sum(design.master(inst).area for inst in design.block.getInsts()
                    if not design.master(inst).macro and not design.master(inst).filler)
    square = design.units ** 2
    share = 100 * spare_area / cell_area if cell_area else math.nan
    report.add(f"Spare cells: {len(spares):,}, {spare_area / square:,.1f} um2, "
               f"{share:.2f}% of {cell_area / square:,.1f} um2 of standard cells (fill left out)")
    report.expect(len(spares) > 0, "count", f"{len(spares):,} spare cells in "
                  f"{len({spare.cluster for spare in spares})} clusters")


# Reach of the control units
def unit_reach(design, spares, settings, report):
    free = {kind: [spare.position for spare in spares if spare.kind == kind and spare.state == "free"]
            for kind in ("flops", "muxes", "gates")}
    needs = {"flops": settings.flops, "muxes": settings.muxes, "gates": settings.gates}
    report.add("")
    report.add(f"Control units: bins of {settings.bin:.0f} um holding {100 * settings.bin_share:.0f}% of the unit's "
               f"cells or more, free spares within {settings.reach:.0f} um of the bin's centre of cells "
               f"(needed {settings.flops} flops, {settings.muxes} muxes, {settings.gates} other gates), "
               f"and the radius that holds the needed number of each kind")
    for unit in UNITS:
        cells = [design.centre(inst) for inst in design.block.getInsts()
                 if inst.getName().startswith(unit + ".") and not design.master(inst).macro
                 and inst.findITerm("CLK") is not None
                 and not any("." + bank in inst.getName() for bank in DATA_BANKS)]
        if not cells:
            report.fail(f"unit:{unit}", "no cells of the unit")
            continue
        # Cells are binned by their centre, where spare placement bins them by
        # their origin, so a bin near the share may count on one side only.
        bins = {}
        for x, y in cells:
            bins.setdefault((math.floor(x / settings.bin), math.floor(y / settings.bin)), []).append((x, y))
        busy = {key: points for key, points in bins.items() if len(points) >= settings.bin_share * len(cells)}

        # A unit spread so thin that no bin reaches the share is judged at its
        # densest bin, so that the check never passes on no bin at all.
        densest = not busy
        if densest:
            key = max(bins, key=lambda key: len(bins[key]))
            busy = {key: bins[key]}
        figures = []
        for key, points in sorted(busy.items()):
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            counts = {}
            distances = {}
            for kind, positions in free.items():
                reaches = sorted(math.hypot(x - px, y - py) for px, py in positions)
                counts[kind] = sum(1 for distance in reaches if distance <= settings.reach)
                distances[kind] = reaches[needs[kind] - 1] if len(reaches) >= needs[kind] else math.inf
            margin = min(counts[kind] / needs[kind] for kind in needs)
            figures.append((margin, -max(distances.values()), x, y, len(points), counts, distances))
        report.add(f"{unit}: {len(cells)} cells in {len(bins)} bins, "
                   + ("none busy, the densest judged" if densest else f"{len(busy)} busy"))
        for margin, farthest, x, y, size, counts, distances in sorted(figures, key=lambda item: (item[2], item[3])):
            report.add(f"  bin at ({x:7.1f}, {y:7.1f}) um, {size:4d} cells: "
                       + ", ".join(f"{counts[kind]:3d} {kind} (the nearest {needs[kind]} within "
                                   f"{distances[kind]:6.1f} um)" for kind in needs))
        margin, farthest, x, y, size, counts, distances = min(figures, key=lambda item: (item[0], item[1]))
        short = [kind for kind in needs if counts[kind] < needs[kind]]
        report.expect(not short, f"unit:{unit}",
                      f"{'densest' if densest else 'worst'} bin at ({x:.1f}, {y:.1f}) um with {size} of "
                      f"{len(cells)} cells sees "
                      + ", ".join(f"{counts[kind]} free {kind} (need {needs[kind]}, the nearest {needs[kind]} within "
                                  f"{distances[kind]:.1f} um)" for kind in needs)
                      + f" within {settings.reach:.0f} um" + (f"; short of {', '.join(short)}" if short else ""))


# Against the placed database
def compare(design, spares, reference, report):
    placed = {inst.getName(): inst for inst in reference.getInsts() if SPARE_NAME.fullmatch(inst.getName())}
    if not placed:
        report.fail("moved", "the reference database holds no spares")
        return
    current = {spare.name: spare.inst for spare in spares}
    units = reference.getDbUnitsPerMicron()
    removed, resized, moved = [], [], []
    for name, old in sorted(placed.items()):
        new = current.get(name)
        if new is None:
            removed.append(name)
            continue
        if new.getMaster().getName() != old.getMaster().getName():
            resized.append(f"{name} {old.getMaster().getName()} to {new.getMaster().getName()}")
        if new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
            moved.append(f"{name} from ({old.getLocation()[0] / units:.2f}, {old.getLocation()[1] / units:.2f}) "
                         f"{old.getOrient()} to ({design.microns(new.getLocation()[0]):.2f}, "
                         f"{design.microns(new.getLocation()[1]):.2f}) {new.getOrient()}")
    added = sorted(set(current) - set(placed))
    for label, items in (("removed", removed), ("resized", resized), ("moved", moved)):
        if items:
            report.fail("moved", f"{label} since placement ({len(items)}): " + "; ".join(items[:5])
                        + (f" and {len(items) - 5} more" if len(items) > 5 else ""))
    if added:
        report.fail("count", f"spares that the reference lacks ({len(added)}): {', '.join(added[:5])}")
    if not (removed or resized or moved):
        report.expect(True, "moved", f"all {len(placed):,} spares of the reference in place, "
                      f"with their master and orientation")


def parse_halo(text, report):
    try:
        halo = [float(value) for value in text.split()]
    except ValueError:
        halo = []
    if len(halo) != 2 or not all(math.isfinite(value) and value >= 0 for value in halo):
        report.fail("settings", f"halo {text!r} is not two distances in um")
        return None
    return halo


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or finished block")
    parser.add_argument("database")
    parser.add_argument("--reference", help="the placed database, whose spares must stay as they were")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--halo", default=SRAM_HALO, help="macro halos across and along the macros, um")
    parser.add_argument("--reach", type=float, default=REACH)
    parser.add_argument("--bin", type=float, default=BIN)
    parser.add_argument("--bin-share", type=float, default=BIN_SHARE)
    parser.add_argument("--flops", type=int, default=NEED_FLOPS)
    parser.add_argument("--muxes", type=int, default=NEED_MUXES)
    parser.add_argument("--gates", type=int, default=NEED_GATES)
    settings = parser.parse_args()

    report = Report()
    report.add(f"Spare report of {settings.database}" + (f" against {settings.reference}" if settings.reference else ""))
    halo = parse_halo(settings.halo, report)
    for name in ("reach", "bin", "flops", "muxes", "gates"):
        if not getattr(settings, name) > 0:
            report.fail("settings", f"--{name} must be positive")
    if not 0 < settings.bin_share <= 1:
        report.fail("settings", "--bin-share must lie in (0, 1]")
    block = load(report, settings.database, "checked")
    reference = load(report, settings.reference, "reference") if settings.reference else None
    if block is None or halo is None or report.failed():
        finish(report, settings.out)

    design = Design(block)
    boxes = macro_boxes(design, halo)
    spares = find_spares(design, report)
    if not spares:
        report.fail("count", "no spare cells")
        if reference is not None:
            compare(design, spares, reference, report)
        finish(report, settings.out)
    clusters = check_spares(design, spares, report)
    area_share(design, spares, report)
    report.add("")
    mix_by_region(design, spares, clusters, boxes, report)
    unit_reach(design, spares, settings, report)
    if reference is not None:
        compare(design, spares, reference, report)
    finish(report, settings.out)


main()
