"""Standard-cell area of a build by flow stage and by cell class.

Run inside OpenROAD: openroad -python -exit scripts/area_report.py BUILD
"""

import argparse
import os
import re
import sys

import odb

RESULTS = os.path.join("results", "ihp-sg13g2", "jalousie", "base")
REPAIR_RESULTS = os.path.join("repair", RESULTS)

# Stage, short name for the summary, folder and database
STAGES = [
    ("1_synth", "synth", RESULTS, "1_synth.odb"),
    ("2_floorplan", "floorplan", RESULTS, "2_floorplan.odb"),
    ("3_3_place_gp", "place_gp", RESULTS, "3_3_place_gp.odb"),
    ("3_4_place_resized", "resized", RESULTS, "3_4_place_resized.odb"),
    ("3_5_place_dp", "place_dp", RESULTS, "3_5_place_dp.odb"),
    ("4_1_cts", "cts", RESULTS, "4_1_cts.odb"),
    ("5_1_grt", "grt", RESULTS, "5_1_grt.odb"),
    ("5_route", "route", RESULTS, "5_route.odb"),
    ("6_final", "final", RESULTS, "6_final.odb"),
    ("repair", "repair", REPAIR_RESULTS, "6_final.odb"),
]
NO_ABC = "1_synth, no ABC buffers"

# Classes in the order of the table. Rows whose key ends in _scan or _sized
# hold the area that a cell gained since it was first seen, so their count
# is of cells affected and is not part of the stage's cell count.
CLASSES = [
    ("registers", "registers"),
    ("registers_scan", "  scan replacement"),
    ("registers_sized", "  sizing"),
    ("clock_gates", "clock gates"),
    ("clock_gates_sized", "  sizing"),
    ("combinational", "combinational"),
    ("combinational_sized", "  sizing"),
    ("abc_buffers", "ABC buffers"),
    ("port_buffers", "port buffers"),
    ("scan_port_buffers", "scan port buffers"),
    ("design_repair", "design repair buffers"),
    ("setup_repair", "setup repair buffers"),
    ("hold", "hold cells"),
    ("clock_tree", "clock tree buffers"),
    ("clock_delay", "clock delay buffers"),
    ("clock_pads", "clock delay pads"),
    ("clock_loads", "clock dummy loads"),
    ("clock_gate_buffers", "clock-gate buffers"),
    ("sram_clock", "SRAM clock buffers, stages"),
    ("port_clock", "port-register clock stages"),
    ("inserted_sized", "inserted cells, sizing"),
    ("ties", "tie cells"),
    ("antenna", "antenna diodes"),
    ("taps", "tap cells"),
    ("other", "other"),
]
LABELS = dict(CLASSES)
DELTA_CLASSES = {key for key, label in CLASSES if key.endswith(("_scan", "_sized"))}
SIZED = {"registers": "registers_sized", "clock_gates": "clock_gates_sized", "combinational": "combinational_sized"}

# Cells that the flow inserts, by instance name
# Resizer: port buffering, repair_design (global placement's own repair
# names its buffers "place"), repair_timing and hold repair. Clock tree
# synthesis: clkbuf, delaybuf and clkload in release 1.0, and from release
# 1.1 our own tree of clock_<level>_<n> and clock_trunk_<n> buffers with
# clock_pad_<n> delay pads. The rest are our own flow steps (scan_stitch.tcl,
# clock_fanout.tcl, sram_clock.tcl, the routed repair). Tie cells are
# sorted by master, so the shared ties of release 1.1 need no name.
INSERTED = [
    (r"(input|output)\d+", "port_buffers"),
    (r"scan_(in|out)_buffer_\d+", "scan_port_buffers"),
    (r"(place|wire|load_slew|max_cap|fanout)\d+", "design_repair"),
    (r"(eco|repair)_(driver|repeater|split)_\d+", "design_repair"),
    (r"(rebuffer|split|clone)\d+", "setup_repair"),
    (r"hold\d+", "hold"),
    (r"clkbuf_.+", "clock_tree"),
    (r"clock_split_\d+", "clock_tree"),
    (r"delaybuf_\d+_.+", "clock_delay"),
    (r"clkload\d+", "clock_loads"),
    (r"clock_\d+_\d+", "clock_tree"),
    (r"clock_trunk_\d+", "clock_tree"),
    (r"clock_pad_\d+", "clock_pads"),
    (r"clock_gate_buffer_\d+", "clock_gate_buffers"),
    (r"sram_clock_(buffer|stage|trim)_\d+", "sram_clock"),
    (r"port_clock_trim_\d+", "port_clock"),
]
INSERTED = [(re.compile(pattern), key) for pattern, key in INSERTED]

YOSYS_NAME = re.compile(r"_\d+_")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate)\w*")


def fail(message):
    print(f"area_report: {message}", file=sys.stderr)
    sys.exit(1)


# Master properties
class Master:
    def __init__(self, master, units):
        self.name = master.getName()
        self.area = master.getWidth() * master.getHeight() / units / units
        self.kind = master.getType()
        self.macro = master.isBlock()
        pins = {term.getName(): term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")}
        inputs = [name for name, term in pins.items() if term.getIoType() == "INPUT"]
        outputs = [name for name, term in pins.items() if term.getIoType() == "OUTPUT"]
        self.tie = not inputs and len(outputs) == 1
        self.clock_gate = "GCLK" in outputs
        self.register = not self.clock_gate and ("CLK" in inputs or "GATE" in inputs)
        self.scan = "SCD" in inputs


# Masters by name, shared by all stages so that a cell's size change is a change of object
MASTERS = {}


def read_stage(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    cells = {}
    macros = 0
    fill = [0, 0.0]
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if name not in MASTERS:
            MASTERS[name] = Master(master, units)
        properties = MASTERS[name]
        if properties.macro:
            macros += 1
        elif properties.kind == "CORE_SPACER":
            fill[0] += 1
            fill[1] += properties.area
        else:
            cells[instance.getName()] = properties
    odb.dbDatabase.destroy(database)
    return cells, macros, fill


def base_class(name, master, synthesized):
    if master.kind == "CORE_ANTENNACELL":
        return "antenna"
    if master.kind == "CORE_WELLTAP" or master.kind.startswith("ENDCAP"):
        return "taps"
    if master.tie:
        return "ties"
    if name in synthesized:
        if master.clock_gate:
            return "clock_gates"
        if master.register:
            return "registers"
        if YOSYS_NAME.fullmatch(name) and BUFFER_MASTER.fullmatch(master.name):
            return "abc_buffers"
        return "combinational"
    for pattern, key in INSERTED:
        if pattern.fullmatch(name):
            return key
    return "other"


# Area and count by class
# Each cell counts at the size it had when first seen. A flop's change to
# its scan twin goes to the scan replacement row, and any other change of
# size to a sizing row.
class History:
    def __init__(self, master):
        self.first = master
        self.reference = master
        self.previous = master
        self.scan = 0.0

    def update(self, master):
        if master.scan and not self.previous.scan and self.previous.register:
            self.scan += master.area - self.previous.area
            self.reference = master if self.previous is self.reference else None
        self.previous = master


def update_history(history, cells):
    for name in [name for name in history if name not in cells]:
        del history[name]
    for name, master in cells.items():
        if name in history:
            history[name].update(master)
        else:
            history[name] = History(master)


def tally(cells, history, synthesized):
    area = dict.fromkeys(LABELS, 0.0)
    count = dict.fromkeys(LABELS, 0)
    masters = {}
    others = {}
    for name, master in cells.items():
        key = base_class(name, master, synthesized)
        past = history[name]
        area[key] += past.first.area
        count[key] += 1
        if past.scan:
            area["registers_scan"] += past.scan
            count["registers_scan"] += 1
        if master is not past.reference:
            sized = SIZED.get(key, "inserted_sized")
            area[sized] += master.area - past.first.area - past.scan
            count[sized] += 1
        masters.setdefault(key, {}).setdefault(master.name, [0, 0.0])
        masters[key][master.name][0] += 1
        masters[key][master.name][1] += master.area
        if key == "other":
            others.setdefault(master.name, []).append(name)
    return area, count, masters, others


class Stage:
    def __init__(self, label, short, path, cells, macros, fill, synthesized, history):
        self.label = label
        self.short = short
        self.path = path
        self.cells = len(cells)
        self.area = sum(master.area for master in cells.values())
        self.macros = macros
        self.fill = fill
        self.classes, self.counts, self.masters, self.others = tally(cells, history, synthesized)


def print_stage(stage, previous):
    print(f"\n{stage.label}  {stage.path}")
    print(f"standard cells {stage.cells:,}, {stage.area:,.1f} um2 ({stage.macros} macros, {stage.fill[0]:,} fill cells"
          f" of {stage.fill[1]:,.1f} um2 left out)")
    print(f"{'class':30s} {'cells':>8s} {'area um2':>12s} {'change':>8s} {'change um2':>12s}")
    for key, text in CLASSES:
        if not stage.counts[key] and not (previous and previous.counts[key]):
            continue
        cells = f"({stage.counts[key]:,})" if key in DELTA_CLASSES else f"{stage.counts[key]:,}"
        line = f"{text:30s} {cells:>8s} {stage.classes[key]:12,.1f}"
        if previous:
            line += f" {stage.counts[key] - previous.counts[key]:+8,d}"
            line += f" {stage.classes[key] - previous.classes[key]:+12,.1f}"
        print(line)
    line = f"{'total':30s} {stage.cells:8,d} {stage.area:12,.1f}"
    if previous:
        line += f" {stage.cells - previous.cells:+8,d} {stage.area - previous.area:+12,.1f}"
    print(line)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by stage and class")
    parser.add_argument("build", help="flow build folder, holding results/ and repair/results/")
    arguments = parser.parse_args()

    paths = [os.path.join(arguments.build, folder, database) for label, short, folder, database in STAGES]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing stage database: " + ", ".join(missing))

    history = {}
    synthesized = set()
    stages = []
    for (label, short, folder, database), path in zip(STAGES, paths):
        cells, macros, fill = read_stage(path)
        if label == "1_synth":
            synthesized = set(cells)
        update_history(history, cells)
        stages.append(Stage(label, short, path, cells, macros, fill, synthesized, history))

        # The floorplan removes ABC's buffers, so synthesis is also shown without them
        if label == "1_synth":
            plain = {name: master for name, master in cells.items()
                     if base_class(name, master, synthesized) != "abc_buffers"}
            stages.append(Stage(NO_ABC, "no ABC", path, plain, macros, fill, synthesized, history))

    # Stage tables
    for index, stage in enumerate(stages):
        print_stage(stage, stages[index - 1] if index > 1 else None)

    # Change by class and stage
    base = stages[1]
    later = stages[2:]
    print(f"\nArea change by class and stage (um2), from {NO_ABC}")
    print(f"{'class':30s} {'synth':>10s}" + "".join(f" {stage.short:>10s}" for stage in later) + f" {'growth':>10s}")
    rows = [(text, lambda stage, key=key: stage.classes[key]) for key, text in CLASSES]
    rows.append(("total", lambda stage: stage.area))
    for text, value in rows:
        changes = [value(stage) - value(before) for before, stage in zip([base] + later, later)]
        print(f"{text:30s} {value(base):10,.0f}" + "".join(f" {change:+10,.0f}" for change in changes)
              + f" {sum(changes):+10,.0f}")
    print(f"\nStandard cells {base.area / 1e6:.4f} mm2 ({NO_ABC}) to {later[-1].area / 1e6:.4f} mm2"
          f" ({later[-1].label}), {(later[-1].area - base.area) / 1e6:+.4f} mm2")

    # Masters of each class at the last stage, at their present size
    print(f"\nMasters by class at {later[-1].label} (cells, um2)")
    for key, text in CLASSES:
        masters = later[-1].masters.get(key, {})
        if masters:
            listing = sorted(masters.items(), key=lambda item: -item[1][1])
            print(f"{text.strip()}: " + ", ".join(f"{name} {cells:,} {area:,.0f}" for name, (cells, area) in listing))

    # Cells in no class, each listed at the first stage that holds it
    listed = set()
    unclassified = 0
    for stage in stages:
        for master, names in sorted(stage.others.items()):
            new = sorted(name for name in names if name not in listed)
            if not new:
                continue
            if not unclassified:
                print("\nCells that fit no class (other), at the first stage that holds them:")
            unclassified += len(new)
            listed.update(new)
            print(f"{stage.label}: {len(new)} {master}: {' '.join(new)}")
    if unclassified:
        print(f"area_report: {unclassified} cells fit no class, listed under other", file=sys.stderr)
    else:
        print("\nEvery cell fits a class: other is empty at every stage.")


main()
