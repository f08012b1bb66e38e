"""Power of the final block by cell class, from sign-off's per-instance power table.

Run inside OpenROAD: openroad -python -exit scripts/power_classes.py TABLE ODB [--out FILE]
"""

import argparse
import math
import os
import re
import sys

import odb

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORT = "clk"

# Classes in the order of the table
CLASSES = [
    ("registers", "registers"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock-tree buffers"),
    ("clock_loads", "clock dummy loads"),
    ("hold", "hold cells"),
    ("ties", "tie cells"),
    ("macros", "macros"),
    ("physical", "fill, taps, antenna diodes"),
    ("combinational", "combinational"),
]
LABELS = dict(CLASSES)
CLOCK_TREE_POWER = ("clock_tree", "clock_loads")

# Hold repair names its delay cells hold<n>, in global route and in both
# rounds of the routed repair.
HOLD_NAME = re.compile(r"hold\d+")

# Names that release 1.0's tree builders gave. They only cross-check the
# classes found by connectivity, because the new tree names its cells
# differently.
TREE_NAMES = [
    ("TritonCTS clkbuf_, delaybuf_", re.compile(r"clkbuf_.+|delaybuf_\d+_.+"), "clock_tree"),
    ("TritonCTS clkload", re.compile(r"clkload\d+"), "clock_loads"),
    ("clock_gate_buffer_, clock_split_, sram_clock_", re.compile(r"(clock_gate_buffer|clock_split)_\d+|sram_clock_\w+"),
     "clock_tree"),
]


def fail(message):
    print(f"power_classes: {message}", file=sys.stderr)
    sys.exit(1)


# Antenna diodes draw a little negative internal power, so a sum that
# rounds to zero is shown as 0 rather than -0.
def rounded(value, digits):
    return round(value, digits) + 0.0


def some(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# Power table
class Row:
    def __init__(self, line, cell, watts):
        self.line = line
        self.cell = cell
        self.watts = watts


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no power table at {path}")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    if lines[0].split("\t") != HEADER:
        fail(f"{path} line 1: header {lines[0]!r} is not the expected {' '.join(HEADER)}, tab-separated")
    if len(lines) == 1:
        fail(f"{path} holds a header and no instance")

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields where {len(HEADER)} are expected: {line!r}")
        name, cell = fields[:2]
        if not name or not cell:
            fail(f"{path} line {number}: no instance or cell name: {line!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power of {name} is not a number: {line!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a power of {name} is not finite: {line!r}")

        # The parts must add up to the total, which also catches a cut figure.
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            fail(f"{path} line {number}: the parts of {name} add up to {internal + switching + leakage:.6g} W, "
                 f"its total is {total:.6g} W")
        if name in rows:
            fail(f"{path} line {number}: {name} is also on line {rows[name].line}")
        rows[name] = Row(number, cell, total)
    return rows


# Master properties
class Master:
    def __init__(self, master):
        self.name = master.getName()
        self.macro = master.isBlock()
        pins = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
        self.inputs = [term.getName() for term in pins if term.getIoType() == "INPUT"]
        self.outputs = [term.getName() for term in pins if term.getIoType() == "OUTPUT"]
        self.clock_pins = {term.getName() for term in pins if term.getIoType() == "INPUT" and term.getSigType() == "CLOCK"}
        self.physical = not self.macro and not self.outputs
        self.tie = not self.inputs and len(self.outputs) == 1
        self.clock_gate = "GCLK" in self.outputs
        self.register = not self.clock_gate and bool(self.clock_pins)
        self.buffer = len(self.inputs) == 1 and len(self.outputs) == 1 and not self.clock_pins


def output_net(instance, master):
    return instance.findITerm(master.outputs[0]).getNet() if len(master.outputs) == 1 else None


def drives_nothing(instance, master):
    for name in master.outputs:
        net = instance.findITerm(name).getNet()
        if net is None:
            continue
        if net.getBTerms() or any(pin.getInst().getId() != instance.getId() for pin in net.getITerms()):
            return False
    return True


# Clock network
# Clock nets are reached from the clock port through buffers, inverters and
# the GCLK outputs of clock gates. A buffer's net at an SRAM clock pin counts
# too, even if its input is not reached. The SRAMs' BIST clocks are tied
# off, and their tie nets are shared with other constant pins, so a net
# without a buffer driving it is left out.
def clock_nets(block, masters):
    port = block.findBTerm(CLOCK_PORT)
    if port is None or port.getNet() is None:
        fail(f"the database has no net on a port {CLOCK_PORT}")
    reached = {port.getNet().getId(): port.getNet()}
    queue = [port.getNet()]
    while queue:
        net = queue.pop()
        for pin in net.getITerms():
            if pin.getMTerm().getIoType() != "INPUT":
                continue
            instance = pin.getInst()
            master = masters[instance.getMaster().getName()]
            if master.clock_gate and pin.getMTerm().getName() == "CLK":
                following = instance.findITerm("GCLK").getNet()
            elif master.buffer:
                following = output_net(instance, master)
            else:
                continue
            if following is not None and following.getId() not in reached:
                reached[following.getId()] = following
                queue.append(following)

    sram = {}
    for instance in block.getInsts():
        master = masters[instance.getMaster().getName()]
        if master.macro:
            for name in master.clock_pins:
                net = instance.findITerm(name).getNet()
                if net is not None and any(pin.getMTerm().getIoType() == "OUTPUT"
                                           and masters[pin.getInst().getMaster().getName()].buffer
                                           for pin in net.getITerms()):
                    sram[net.getId()] = net
    return set(reached) | set(sram)


def classify(instance, master, clocks):
    """Class of one instance, or the reason it cannot be decided."""
    name = instance.getName()
    if master.macro:
        return "macros", None
    if master.physical:
        return "physical", None
    if master.tie:
        return "ties", None
    if master.clock_gate:
        return "clock_gates", None
    if master.register:
        return "registers", None

    inputs = [instance.findITerm(pin).getNet() for pin in master.inputs]
    clocked = any(net is not None and net.getId() in clocks for net in inputs)
    output = output_net(instance, master)
    hold = HOLD_NAME.fullmatch(name.replace("\\", ""))
    if clocked and drives_nothing(instance, master):
        key = "clock_loads"
    elif master.buffer and output is not None and output.getId() in clocks:
        key = "clock_tree"
    elif clocked:
        return None, f"{master.name} has an input on a clock net and drives logic, and is no buffer or inverter"
    elif hold:
        if not master.buffer:
            return None, f"{master.name} carries a hold cell's name but is no buffer or delay cell"
        return "hold", None
    else:
        return "combinational", None
    if hold:
        return None, f"{master.name} carries a hold cell's name but sits in the clock network as {LABELS[key]}"
    return key, None


def main():
    parser = argparse.ArgumentParser(description="Power of the final block by cell class")
    parser.add_argument("table", help="sign-off's power/instances.tsv")
    parser.add_argument("database", help="the final database that sign-off read")
    parser.add_argument("--out", help="also write the report to this file")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    if not os.path.isfile(arguments.database):
        fail(f"no database at {arguments.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        fail(f"{arguments.database} holds no design")
    block = database.getChip().getBlock()

    # Instances of the table and the database, one to one
    # The table's names lose their backslashes, so the database's are compared
    # the same way.
    instances = {}
    for instance in block.getInsts():
        name = instance.getName().replace("\\", "")
        if name in instances:
            fail(f"two instances of the database are both {name} without backslashes")
        instances[name] = instance
    extra = rows.keys() - instances.keys()
    if extra:
        fail(f"instances of the table that the database lacks ({len(extra)}): {some(extra)}")
    missing = instances.keys() - rows.keys()
    if missing:
        fail(f"instances of the database that the table lacks ({len(missing)}): {some(missing)}")
    other_cells = [f"{name} ({row.cell}, the database {instances[name].getMaster().getName()})"
                   for name, row in rows.items() if row.cell != instances[name].getMaster().getName()]
    if other_cells:
        fail(f"instances with another cell in the table than in the database ({len(other_cells)}): {some(other_cells)}")

    masters = {}
    for instance in instances.values():
        if instance.getMaster().getName() not in masters:
            masters[instance.getMaster().getName()] = Master(instance.getMaster())
    clocks = clock_nets(block, masters)

    # Class of every instance
    classes = {}
    undecided = []
    for name, instance in instances.items():
        key, reason = classify(instance, masters[instance.getMaster().getName()], clocks)
        if key is None:
            undecided.append(f"{name}: {reason}")
        classes[name] = key
    if undecided:
        fail(f"instances whose class cannot be decided ({len(undecided)}): {some(undecided, 3)}")

    watts = {key: [] for key in LABELS}
    for name, row in rows.items():
        watts[classes[name]].append(row.watts)
    power = {key: math.fsum(values) for key, values in watts.items()}
    total = math.fsum(row.watts for row in rows.values())
    if not math.isclose(math.fsum(power.values()), total, rel_tol=1e-9, abs_tol=1e-15):
        fail(f"the classes add up to {math.fsum(power.values()) * 1e3:.6f} mW, the table to {total * 1e3:.6f} mW")
    if total <= 0:
        fail(f"the table's total power is {total * 1e3:.6g} mW")
    clock_tree = sum(power[key] for key in CLOCK_TREE_POWER)

    # Report
    lines = [f"Power by cell class, {arguments.table} on {arguments.database}",
             f"{'class':28s} {'cells':>8s} {'mW':>10s} {'share':>7s}"]
    for key, text in CLASSES:
        lines.append(f"{text:28s} {len(watts[key]):8,d} {rounded(power[key] * 1e3, 3):10.3f}"
                     f" {rounded(100 * power[key] / total, 1):6.1f}%")
    lines.append(f"{'total':28s} {len(rows):8,d} {total * 1e3:10.3f} {100.0:6.1f}%")
    lines.append(f"\nClock-tree power (tree buffers and dummy loads): {clock_tree * 1e3:.3f} mW,"
                 f" {100 * clock_tree / total:.1f}% of {total * 1e3:.3f} mW")

    # Masters of the clock-tree classes
    for key in CLOCK_TREE_POWER:
        listing = {}
        for name in (name for name, found in classes.items() if found == key):
            entry = listing.setdefault(rows[name].cell, [0, 0.0])
            entry[0] += 1
            entry[1] += rows[name].watts
        if listing:
            ordered = sorted(listing.items(), key=lambda item: -item[1][1])
            lines.append(f"{LABELS[key]}: " + ", ".join(f"{cell} {count:,} {milliwatts * 1e3:.3f} mW"
                                                        for cell, (count, milliwatts) in ordered))

    # Cross-check against the names of release 1.0's trees
    lines.append("\nRelease 1.0 tree names by class")
    disagreeing = []
    named = set()
    for text, pattern, expected in TREE_NAMES:
        found = {}
        for name, key in classes.items():
            if pattern.fullmatch(name):
                named.add(name)
                found.setdefault(key, []).append(name)
                if key != expected:
                    disagreeing.append(f"{name} ({LABELS[key]}, named as {LABELS[expected]})")
        counts = ", ".join(f"{len(names):,} {LABELS[key]}" for key, names in found.items()) or "none"
        lines.append(f"{text}: {counts}")
    unnamed = [name for name, key in classes.items() if key in CLOCK_TREE_POWER and name not in named]
    lines.append(f"clock-tree power under other names: {len(unnamed):,}" + (f" ({some(unnamed)})" if unnamed else ""))

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(report)
    if disagreeing:
        print(f"power_classes: cells classed against their release 1.0 name ({len(disagreeing)}): {some(disagreeing)}",
              file=sys.stderr)


main()
