"""Functional patch of a routed database from a resynthesised netlist (usage: NETLIST.json DATABASE.tsv LIBERTY PATCH.txt)"""

import json
import random
import re
import sys

# Scan outputs are tied low in the RTL and stitched in the layout.
INSERTED_OUTPUTS = ("scan_out",)

# The kit's fanout limit
FANOUT = 8

WORDS = 8192
MASK = (1 << WORDS) - 1
# A word with fewer ones or zeros than this can hide a difference, so such
# nets are never matched by their word alone.
SPARSE = 24


def register_key(name):
    return name.split("$")[0]


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_flop(master):
    return master.startswith("sg13g2_dfrbpq") or master.startswith("sg13g2_sdfrbpq")


def is_clock_gate(master):
    return "lgcp" in master


def is_macro(master):
    return master.startswith("RM_IHPSG13")


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def is_passthrough(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
            if found:
                cell = found.group(1)
                functions[cell] = {}
                continue
            found = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell:
                text = found.group(1)
                if "IQ" in text or "int_" in text:
                    continue
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(text, cell + "/" + pin, "eval")
    return functions


class Netlist:
    """Nets with one driver each: (cell, pin), a port, or a constant."""

    def __init__(self):
        self.cells = {}  # name -> (master, {pin: net}, {pin: direction})
        self.driver = {}  # net -> ("cell", name, pin) | ("port", name) | ("const", value)
        self.loads = {}  # net -> [(cell, pin)]
        self.ports = {}  # name -> (direction, net)
        self.where = {}  # cell -> (x, y)
        self.original = {}  # cell or port -> its name in the database

    def add_cell(self, name, master, pins, directions):
        self.cells[name] = (master, pins, directions)
        for pin, net in pins.items():
            if net is None:
                continue
            if directions[pin] == "output":
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


def read_synthesised(path):
    module = json.load(open(path))["modules"]["jalousie"]
    netlist = Netlist()
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            bit_name = name if width == 1 else "%s[%d]" % (name, index)
            netlist.ports[bit_name] = (port["direction"], bit)
            if port["direction"] == "input":
                netlist.driver[bit] = ("port", bit_name)
            else:
                netlist.loads.setdefault(bit, []).append(("port", bit_name))
    for name, cell in module["cells"].items():
        pins = {}
        directions = {}
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                bit_pin = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                if bit in ("0", "1"):
                    const = "const" + bit
                    netlist.driver[const] = ("const", int(bit))
                    bit = const
                elif bit in ("x", "z"):
                    bit = None
                pins[bit_pin] = bit
                directions[bit_pin] = cell["port_directions"][pin]
        netlist.add_cell(name, cell["type"], pins, directions)
    names = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"] and len(net["bits"]) == 1:
            names.setdefault(net["bits"][0], name)
    return netlist, names


def read_database(path):
    netlist = Netlist()
    cells = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                name = plain(fields[1])
                netlist.original[name] = fields[1]
                cells[name] = [fields[2], {}, {}]
                netlist.where[name] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "pin":
                cell = cells[plain(fields[1])]
                cell[1][fields[2]] = fields[4] or None
                cell[2][fields[2]] = "output" if fields[3] == "out" else "input"
            elif fields[0] == "port":
                name = plain(fields[1])
                netlist.original[name] = fields[1]
                direction = "input" if fields[2] == "in" else "output"
                netlist.ports[name] = (direction, fields[3])
                if direction == "input":
                    netlist.driver[fields[3]] = ("port", name)
                else:
                    netlist.loads.setdefault(fields[3], []).append(("port", name))
    for name, (master, pins, directions) in cells.items():
        netlist.add_cell(name, master, pins, directions)
    return netlist


def source_key(netlist, net):
    """Name of the source point behind a net, or None for logic."""
    kind = netlist.driver.get(net)
    if kind is None:
        return "undriven"
    if kind[0] == "port":
        return "port:" + kind[1]
    if kind[0] == "const":
        return "const%d" % kind[1]
    master = netlist.cells[kind[1]][0]
    if is_flop(master):
        return "reg:" + register_key(kind[1])
    if is_macro(master):
        return "macro:%s/%s" % (kind[1], kind[2])
    if is_clock_gate(master):
        return "clock:" + kind[1]
    if is_tie(master):
        return "const1" if master == "sg13g2_tiehi" else "const0"
    return None


class Simulation:
    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources
        self.words = {}
        self.supports = {}

    def fan_in(self, net):
        kind = self.netlist.driver[net]
        master, pins, directions = self.netlist.cells[kind[1]]
        return [pins[pin] for pin in sorted(pins) if directions[pin] == "input" and pins[pin] is not None]

    def is_source(self, net):
        return source_key(self.netlist, net) is not None

    def word(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            key = source_key(self.netlist, top)
            if key is not None:
                stack.pop()
                if key == "const1":
                    self.words[top] = MASK
                elif key in ("const0", "undriven"):
                    self.words[top] = 0
                else:
                    self.words[top] = self.sources.setdefault(key, random.getrandbits(WORDS))
                continue
            waiting = [other for other in self.fan_in(top) if other not in self.words]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            kind = self.netlist.driver[top]
            master, pins, directions = self.netlist.cells[kind[1]]
            values = {pin: self.words[pins[pin]] if pins[pin] is not None else 0
                      for pin in pins if directions[pin] == "input"}
            function = self.functions[master].get(kind[2])
            if function is None:
                raise SystemExit("no function for %s/%s" % (master, kind[2]))
            self.words[top] = eval(function, {}, values) & MASK
        return self.words[net]

    def support(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.supports:
                stack.pop()
                continue
            key = source_key(self.netlist, top)
            if key is not None:
                stack.pop()
                self.supports[top] = frozenset() if key.startswith("const") else frozenset([key])
                continue
            waiting = [other for other in self.fan_in(top) if other not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.supports[top] = frozenset().union(*[self.supports[other] for other in self.fan_in(top)])
        return self.supports[net]


def sparse(word):
    ones = bin(word).count("1")
    return ones < SPARSE or WORDS - ones < SPARSE


def endpoints(netlist):
    """Endpoint name -> net: register D, clock-gate enable, macro data inputs, output ports."""
    found = {}
    for name, (master, pins, directions) in netlist.cells.items():
        if is_flop(master):
            found["reg:%s/D" % register_key(name)] = pins.get("D")
        elif is_clock_gate(master):
            found["gate:%s/GATE" % name] = pins.get("GATE")
        elif is_macro(master):
            for pin, net in pins.items():
                if directions[pin] == "input" and "CLK" not in pin:
                    found["macro:%s/%s" % (name, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "output" and not name.startswith(INSERTED_OUTPUTS):
            found["port:" + name] = net
    return {name: net for name, net in found.items() if net is not None}


def clock_source(netlist, net):
    while True:
        kind = netlist.driver.get(net)
        if kind is None or kind[0] == "port":
            return kind[1] if kind else "undriven"
        master, pins, directions = netlist.cells[kind[1]]
        if is_clock_gate(master):
            return kind[1]
        if not is_passthrough(master) and not master.startswith("sg13g2_inv"):
            return kind[1]
        net = pins["A"]


def main():
    synthesised_path, database_path, liberty_path, patch_path = sys.argv[1:5]
    random.seed(1)
    functions = read_functions(liberty_path)
    new, new_names = read_synthesised(synthesised_path)
    base = read_database(database_path)

    # Registers by name
    # A merged pair that synthesis now keeps under the other bit pairs with
    # the base's unmatched register whose next state agrees.
    new_registers = {register_key(name): name for name, cell in new.cells.items() if is_flop(cell[0])}
    base_registers = {register_key(name): name for name, cell in base.cells.items() if is_flop(cell[0])}
    sources = {}
    base_sim = Simulation(base, functions, sources)
    new_sim = Simulation(new, functions, sources)
    unmatched_base = sorted(set(base_registers) - set(new_registers))
    unmatched_new = sorted(set(new_registers) - set(base_registers))
    renamed = {}
    for old in unmatched_base:
        old_word = base_sim.word(base.cells[base_registers[old]][1]["D"])
        for candidate in unmatched_new:
            if candidate in renamed:
                continue
            trial = dict(sources)
            trial["reg:" + candidate] = sources.setdefault("reg:" + old, random.getrandbits(WORDS))
            sim = Simulation(new, functions, trial)
            word = sim.word(new.cells[new_registers[candidate]][1]["D"])
            if word == old_word and not sparse(word):
                renamed[candidate] = old
                break
    for candidate, old in renamed.items():
        sources["reg:" + candidate] = sources["reg:" + old]
    added_registers = [key for key in unmatched_new if key not in renamed]
    new_sim = Simulation(new, functions, sources)

    def base_key(key):
        if key.startswith("reg:"):
            name = key[4:]
            return "reg:" + renamed.get(name, name)
        return key

    # Changed endpoints
    # Both netlists are simulated with the same random words on registers,
    # ports and macro outputs. An endpoint has changed when its word or its
    # set of source points differs. Its logic in the new netlist is copied
    # gate by gate, down to nets that the database has with the same word
    # and sources (or their complement, through an inverter).
    new_points = endpoints(new)
    base_points = endpoints(base)
    changed = []
    for point, net in sorted(new_points.items()):
        name = point
        if point.startswith("reg:"):
            register = point[4:-2]
            if register in added_registers:
                changed.append(point)
                continue
            name = "reg:%s/D" % renamed.get(register, register)
        if name not in base_points:
            raise SystemExit("endpoint %s is not in the database" % name)
        base_net = base_points[name]
        if new_sim.word(net) != base_sim.word(base_net):
            changed.append(point)
            continue
        new_support = {base_key(key) for key in new_sim.support(net)}
        if new_support != set(base_sim.support(base_net)):
            changed.append(point)

    # Database nets by word, for reuse
    by_word = {}
    for net, kind in base.driver.items():
        if kind[0] != "cell":
            continue
        master = base.cells[kind[1]][0]
        if is_clock_gate(master) or is_tie(master) or master.startswith("sg13g2_buf_16"):
            continue
        word = base_sim.word(net)
        if sparse(word):
            continue
        by_word.setdefault(word, []).append(net)

    def distance(net, target):
        kind = base.driver[net]
        if kind[0] != "cell" or target is None:
            return 0.0
        x, y = base.where[kind[1]]
        return abs(x - target[0]) + abs(y - target[1])

    def reusable(new_net, word, target):
        support = {base_key(key) for key in new_sim.support(new_net)}
        best = None
        for net in by_word.get(word, []):
            if set(base_sim.support(net)) != support:
                continue
            master = base.cells[base.driver[net][1]][0]
            rank = (is_passthrough(master), distance(net, target))
            if best is None or rank < best[0]:
                best = (rank, net)
        return best[1] if best else None

    gates = []
    inverters = {}
    built = {}

    def build(net, target):
        """Database-side name for a net of the new netlist."""
        if net in built:
            return built[net]
        key = source_key(new, net)
        if key is not None:
            if key.startswith("const"):
                result = key
            elif key.startswith("reg:") and key[4:] in added_registers:
                result = "flop:" + escaped(new_registers[key[4:]])
            else:
                result = "db:" + find_source(base_key(key))
            built[net] = result
            return result
        kind = new.driver[net]
        master, pins, directions = new.cells[kind[1]]
        if is_passthrough(master):
            result = build(pins["A"], target)
            built[net] = result
            return result
        word = new_sim.word(net)
        if not sparse(word):
            reused = reusable(net, word, target)
            if reused is not None:
                built[net] = "db:" + reused
                return built[net]
            reused = reusable(net, ~word & MASK, target)
            if reused is not None:
                if reused not in inverters:
                    inverters[reused] = "eco_net_%d" % (len(gates) + 1)
                    gates.append(("sg13g2_inv_1", {"A": "db:" + reused, "Y": "new:" + inverters[reused]}))
                built[net] = "new:" + inverters[reused]
                return built[net]
        connections = {}
        for pin in sorted(pins):
            if directions[pin] == "input":
                connections[pin] = build(pins[pin], target) if pins[pin] is not None else "const0"
        output = "eco_net_%d" % (len(gates) + 1)
        connections[kind[2]] = "new:" + output
        gates.append((master, connections))
        built[net] = "new:" + output
        return built[net]

    source_nets = {}
    for net in base.driver:
        key = source_key(base, net)
        if key is not None:
            source_nets.setdefault(key, net)

    def find_source(key):
        if key not in source_nets:
            raise SystemExit("source %s is not in the database" % key)
        return source_nets[key]

    def endpoint_target(point):
        kind, name = point.split(":", 1)
        if kind == "reg":
            register = name[:-2]
            if register in base_registers:
                return base.where[base_registers[register]]
            points = [base.where[base_registers[key[4:]]] for key in new_sim.support(new_points[point])
                      if key.startswith("reg:") and key[4:] in base_registers]
            if points:
                return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            return None
        if kind in ("gate", "macro"):
            return base.where.get(name.split("/")[0])
        return None

    connections = []
    for point in changed:
        result = build(new_points[point], endpoint_target(point))
        connections.append((point, result))

    # Fanout
    # A reused net must stay within the kit's fanout limit. Its new loads go
    # to a buffered copy of it with room, or on a new buffer where the net has
    # room for one more, or else on a copy of its driver.
    uses = {}
    references = [reference for master, pins in gates for reference in pins.values()]
    references += [reference for point, reference in connections]
    for reference in references:
        if reference.startswith("db:"):
            uses[reference[3:]] = uses.get(reference[3:], 0) + 1

    # Loads that the reconnected endpoints and the logic left dead behind
    # them give up
    dropped = set()
    queue = []
    for point, reference in connections:
        kind, name = point.split(":", 1)
        if kind == "reg" and name[:-2] not in added_registers:
            cell = base_registers[renamed.get(name[:-2], name[:-2])]
            dropped.add((cell, "D"))
            queue.append(base.cells[cell][1]["D"])
        elif kind in ("gate", "macro"):
            cell, pin = name.rsplit("/", 1)
            dropped.add((cell, pin))
            queue.append(base.cells[cell][1][pin])
        elif kind == "port":
            net = base.ports[name][1]
            first = None
            while base.driver.get(net, ("",))[0] == "cell" and is_passthrough(base.cells[base.driver[net][1]][0]):
                first = base.driver[net][1]
                net = base.cells[first][1]["A"]
            if first is not None:
                dropped.add((first, "A"))
                queue.append(net)
    dead = set()
    while queue:
        net = queue.pop()
        kind = base.driver.get(net)
        if net in uses or kind is None or kind[0] != "cell" or kind[1] in dead:
            continue
        master, pins, directions = base.cells[kind[1]]
        if is_flop(master) or is_macro(master) or is_clock_gate(master):
            continue
        if any(cell == "port" or ((cell, pin) not in dropped and cell not in dead
                                  and not base.cells[cell][0].startswith("sg13g2_antenna"))
               for cell, pin in base.loads.get(net, [])):
            continue
        dead.add(kind[1])
        queue.extend(other for pin, other in pins.items() if directions[pin] == "input" and other is not None)

    def fanout(net):
        return sum(1 for cell, pin in base.loads.get(net, [])
                   if cell == "port" or ((cell, pin) not in dropped and cell not in dead
                                         and not base.cells[cell][0].startswith("sg13g2_antenna")))

    replaced = {}
    spares = []
    splits = []
    for net, count in sorted(uses.items()):
        if fanout(net) + count <= FANOUT:
            continue
        word = base_sim.word(net)
        others = [other for other in by_word.get(word, []) if other != net
                  and fanout(other) + uses.get(other, 0) + count <= FANOUT
                  and base_sim.support(other) == base_sim.support(net)]
        if others:
            replaced["db:" + net] = "db:" + others[0]
            uses[others[0]] = uses.get(others[0], 0) + count
            continue
        output = "eco_net_%d" % (len(gates) + len(spares) + 1)
        kind = base.driver[net]
        master, pins, directions = base.cells[kind[1]]
        copy = {pin: "db:" + other for pin, other in pins.items()
                if directions[pin] == "input" and other is not None}
        full = [reference[3:] for reference in copy.values()
                if fanout(reference[3:]) + uses.get(reference[3:], 0) + 1 > FANOUT]
        if fanout(net) < FANOUT and count <= FANOUT:
            spares.append(("sg13g2_buf_2", {"A": "db:" + net, "X": "new:" + output}))
        elif not full:
            for reference in copy.values():
                uses[reference[3:]] = uses.get(reference[3:], 0) + 1
            copy[kind[2]] = "new:" + output
            spares.append((master, copy))
        else:
            # The net and its driver's input are both full, so a new buffer
            # takes one of the net's own loads as well as the new ones. The
            # layout script moves the load with the most setup slack.
            movable = sorted(base.original[cell] + "/" + pin for cell, pin in base.loads.get(net, [])
                             if cell != "port" and (cell, pin) not in dropped and cell not in dead
                             and not base.cells[cell][0].startswith("sg13g2_antenna"))
            if count + 1 > FANOUT or not movable:
                raise SystemExit("no room for %d new loads of %s: it has %d loads, and %s at its driver's input is full"
                                 % (count, net, fanout(net), ", ".join(full)))
            spares.append(("sg13g2_buf_2", {"A": "db:" + net, "X": "new:" + output}))
            splits.append((net, output, movable))
        replaced["db:" + net] = "new:" + output
    gates = [(master, {pin: replaced.get(reference, reference) for pin, reference in pins.items()})
             for master, pins in gates] + spares
    connections = [(point, replaced.get(reference, reference)) for point, reference in connections]

    with open(patch_path, "w") as stream:
        for candidate, old in sorted(renamed.items()):
            stream.write("renamed\t%s\t%s\n" % (candidate, base.original[base_registers[old]]))
        for key in added_registers:
            name = new_registers[key]
            clock = clock_source(new, new.cells[name][1]["CLK"])
            stream.write("flop\t%s\t%s\n" % (escaped(name), base.original.get(clock, escaped(clock))))
        for master, pins in gates:
            stream.write("gate\t%s\t%s\n" % (master, "\t".join("%s=%s" % item for item in sorted(pins.items()))))
        for point, result in connections:
            kind, name = point.split(":", 1)
            if kind == "reg":
                register = name[:-2]
                if register in added_registers:
                    target = escaped(new_registers[register]) + "/D"
                else:
                    target = base.original[base_registers[renamed.get(register, register)]] + "/D"
                stream.write("connect\t%s\t%s\n" % (target, result))
            elif kind == "port":
                stream.write("port\t%s\t%s\n" % (base.original[name], result))
            else:
                cell, pin = name.rsplit("/", 1)
                stream.write("connect\t%s/%s\t%s\n" % (base.original[cell], pin, result))
        for net, output, movable in splits:
            stream.write("split\t%s\tnew:%s\t%s\n" % (net, output, " ".join(movable)))
    print("%d endpoints changed, %d registers added, %d renamed, %d gates, %d nets reused, %d loads moved to new buffers"
          % (len(changed), len(added_registers), len(renamed), len(gates),
             sum(1 for value in built.values() if value.startswith("db:")), len(splits)))


if __name__ == "__main__":
    main()
