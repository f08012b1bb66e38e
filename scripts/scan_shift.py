#!/usr/bin/env python3
"""Scan check of a netlist: traces every chain from scan_out back to scan_in and shifts a pattern through it in Icarus Verilog."""

import argparse
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
DEFAULT_BUILD = PROJECT / "build/checks/scan"
CHAINS = 8
WINDOW = 128
RUN_LONGEST = 24
PERIOD_NS = 40.0
TIME_LIMIT = 300
TRACE_LIMIT = 1000

# The kit's flop models have no delay, so in a zero-delay simulation a flop
# a few clock buffers deeper in the tree takes the new Q of the flop before
# it and a bit is lost. We run on a copy whose flop outputs switch 100 ps
# after the edge, so that every flop samples before any Q moves.
Q_DELAY_NS = 0.1

failures = []


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def problem(message):
    failures.append(message)
    print(f"  FAIL {message}")


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        fail(f"{path} is missing")
    return path


def tool(name):
    path = shutil.which(name)
    if not path:
        fail(f"{name} is not on PATH")
    return path


# Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.flop = False
        self.directions = {}
        self.functions = {}
        self.signal_types = {}
        self.gate_test_pin = None

    def pin_of(self, signal_type):
        return next((pin for pin, kind in self.signal_types.items() if kind == signal_type), None)

    @property
    def scan(self):
        return self.flop and self.pin_of("test_scan_in") is not None

    @property
    def follower(self):
        """Input pin and inversion of a buffer or inverter, else None."""
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or self.flop:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], True
        return None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    in_test_cell = False
    depth = 0
    for line in path.read_text().splitlines():
        text = line.strip()
        opening = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
        if opening:
            kind, name = opening.groups()
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif cell and depth == 2 and kind == "pin":
                pin = name
            elif cell and depth == 2 and kind == "test_cell":
                in_test_cell = True
            elif cell and depth == 3 and in_test_cell and kind == "pin":
                pin = name
            elif cell and kind == "ff":
                cell.flop = True
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute and cell and pin:
            key, value = attribute.groups()
            if not in_test_cell and depth == 3 and key == "direction":
                cell.directions[pin] = value
            elif not in_test_cell and depth == 3 and key == "function":
                cell.functions[pin] = value
            elif not in_test_cell and depth == 3 and key == "clock_gate_test_pin" and value == "true":
                cell.gate_test_pin = pin
            elif in_test_cell and depth == 4 and key == "signal_type":
                cell.signal_types[pin] = value
        depth += text.count("{") - text.count("}")
        if depth <= 1:
            cell, pin, in_test_cell = None, None, False
        elif depth == 2:
            pin, in_test_cell = None, False
        elif depth == 3 and in_test_cell:
            pin = None
    if not cells:
        fail(f"no cell read from {path}")
    return cells


# Netlist
def plain(name):
    """Net or port name without the escape and its closing space."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}

    def __init__(self, path, top, cells):
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = {plain(m.group(1)): m for m in
                   re.finditer(r"^\s*module\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                               text, flags=re.M | re.S)}
        if not modules:
            fail(f"no module found in {path}")
        if top is None:
            if len(modules) != 1:
                fail(f"{path} has {len(modules)} modules, name the top with --top")
            top = next(iter(modules))
        if top not in modules:
            fail(f"{path} has no module {top}")
        self.top = top
        body = modules[top].group(3)

        # Ports
        self.ports = []
        for direction, high, low, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                body, flags=re.M):
            for raw in re.findall(r"\\\S+|\w+", names):
                self.ports.append((direction, raw, plain(raw), int(high) if high else None, int(low) if low else None))
        self.inputs = set()
        self.outputs = set()
        for direction, raw, name, high, low in self.ports:
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        # Instances and assigns
        self.instances = []
        self.drivers = {}
        self.unknown_masters = set()
        for master, name, connections in re.findall(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body,
                                                   flags=re.M | re.S):
            if master in self.KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections,
                                                               flags=re.S)}
            instance = Instance(master, plain(name), pins)
            self.instances.append(instance)
            cell = cells.get(master)
            if cell is None:
                self.unknown_masters.add(master)
                continue
            for pin, net in pins.items():
                if cell.directions.get(pin) == "output" and net:
                    self.drivers[net] = (instance, pin)
        widths = {name: (high, low) for direction, raw, name, high, low in self.ports if high is not None}
        for high, low, names in re.findall(r"^\s*wire\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", body, flags=re.M):
            for raw in re.findall(r"\\\S+|\w+", names):
                widths[plain(raw)] = (int(high), int(low))
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, flags=re.M | re.S):
            targets = self.bits(left, widths)
            sources = self.bits(right, widths)
            if len(targets) == len(sources):
                for target, source in zip(targets, sources):
                    self.drivers[target] = ("assign", source)

    @staticmethod
    def bits(expression, widths):
        """Bits of a net, a bus, a constant or a concatenation of them, most significant first."""
        items = expression.strip()
        items = [plain(item) for item in items[1:-1].split(",")] if items.startswith("{") else [plain(items)]
        bits = []
        for item in items:
            number = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", item)
            if number:
                size, base, digits = int(number.group(1)), number.group(2), number.group(3).replace("_", "")
                text = digits if base == "b" else "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4
                                                          for d in digits)
                bits += [f"1'b{bit}" for bit in text.rjust(size, "0")[-size:]]
            elif item in widths:
                high, low = widths[item]
                step = -1 if high >= low else 1
                bits += [f"{item}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(item)
        return bits


def constant(net):
    return re.fullmatch(r"\d*'[bhd][01xz]+|[01]", net) is not None


def trace_back(netlist, cells, net):
    """Follows a net back through assigns, buffers and inverters to what really drives it."""
    inverted = False
    for _ in range(TRACE_LIMIT):
        if not net:
            return "open", None, None, inverted
        if net in netlist.inputs:
            return "port", net, None, inverted
        if constant(net):
            return "constant", net, None, inverted
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven", net, None, inverted
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        follower = cells[instance.master].follower
        if follower is None:
            return "cell", instance, pin, inverted
        net = instance.pins.get(follower[0], "")
        inverted ^= follower[1]
    return "loop", net, None, inverted


def describe(kind, thing, pin):
    if kind == "cell":
        return f"{thing.master} {thing.name} (pin {pin})"
    if kind == "port":
        return f"input port {thing}"
    if kind in ("constant", "undriven"):
        return f"{kind} net {thing}"
    if kind == "open":
        return "nothing"
    return f"a loop of buffers at {thing}"


def trace_chain(netlist, cells, index, owners):
    """Returns the flops of chain index from scan_in to scan_out and whether the chain inverts."""
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if end not in netlist.outputs or start not in netlist.inputs:
        raise ValueError(f"the netlist has no port {end if end not in netlist.outputs else start}")
    flops = []
    inverted = False
    net = end
    while True:
        kind, thing, pin, parity = trace_back(netlist, cells, net)
        inverted ^= parity
        if kind == "port" and thing == start:
            break
        cell = cells.get(thing.master) if kind == "cell" else None
        scan_outputs = (cell.pin_of("test_scan_out"), cell.pin_of("test_scan_out_inverted")) if cell else ()
        if cell is None or not cell.scan or pin not in scan_outputs:
            source = "is open" if kind == "open" else f"is driven by {describe(kind, thing, pin)}"
            if not flops:
                raise ValueError(f"{end} {source}")
            raise ValueError(f"{len(flops)} flops back from {end}, the scan input of {flops[-1].name} {source}")
        if thing.name in owners:
            raise ValueError(f"{thing.name} is reached again, it is already on chain {owners[thing.name]}")
        owners[thing.name] = index
        flops.append(thing)
        inverted ^= pin == cell.pin_of("test_scan_out_inverted")
        net = thing.pins.get(cell.pin_of("test_scan_in"), "")
    flops.reverse()
    return flops, inverted


# Simulation
def delayed_cell_models(build):
    """Writes a copy of the kit's cell models with a delay on every flop output."""
    text = kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v").read_text()
    flops = 0

    def delay_outputs(match):
        nonlocal flops
        body, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({Q_DELAY_NS}) (\1, ", match.group(0))
        if count == 0:
            fail(f"no output buffer found in the model of {match.group(1)}")
        flops += 1
        return body

    text = re.sub(r"module (sg13g2_s?df\w+).*?endmodule", delay_outputs, text, flags=re.S)
    if flops == 0:
        fail("no flop model found in sg13g2_stdcell.v")
    path = build / "sg13g2_stdcell_delayed.v"
    path.write_text(text)
    return [path, kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v")]


def sram_models(netlist):
    masters = sorted({instance.master for instance in netlist.instances if instance.master.startswith("RM_IHPSG13_")})
    if not masters:
        return []
    models = [kit_path("sg13g2_sram", "verilog", f"{master}.v") for master in masters]
    models.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    models.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return models


def write_testbench(path, netlist, cycles, clock, scan_enable, holds):
    connections = []
    for direction, raw, name, high, low in netlist.ports:
        port = f".{raw} " if raw.startswith("\\") else f".{raw}"
        bus = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", name)
        if name in ("scan_in", "scan_out") or bus:
            connections.append(f"{port}({name})")
        elif direction != "input":
            connections.append(f"{port}()")
        elif name == clock:
            connections.append(f"{port}(clk)")
        elif name == scan_enable:
            connections.append(f"{port}(1'b1)")
        else:
            width = 1 if high is None else abs(high - low) + 1
            connections.append(f"{port}({width}'d{holds.get(name, 0)})")
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];

  {netlist.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    $readmemh("{(path.parent / 'pattern.hex').resolve()}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS / 4};
      $display("SCAN %0d %b", cycle, scan_out);
      #{PERIOD_NS / 4} clk = 1'b1;
      #{PERIOD_NS / 2} clk = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
""")


def simulate(netlist, netlist_path, build, cycles, clock, scan_enable, holds):
    """Shifts a random pattern into every scan_in and returns the patterns in and the scan_out samples, per chain."""
    iverilog = tool("iverilog")
    vvp = tool("vvp")
    # Runs of 1 to RUN_LONGEST equal bits toggle the flops, and the logic
    # behind them, far less often than random bits do, which keeps the
    # full-size run under a minute.
    generator = random.Random(1)
    pattern = [0] * cycles
    for index in range(CHAINS):
        cycle = 0
        value = generator.getrandbits(1)
        while cycle < cycles:
            for _ in range(generator.randint(1, RUN_LONGEST)):
                if cycle < cycles:
                    pattern[cycle] |= value << index
                cycle += 1
            value ^= 1
    (build / "pattern.hex").write_text("".join(f"{word:02x}\n" for word in pattern))
    testbench = build / "scan_shift_tb.sv"
    write_testbench(testbench, netlist, cycles, clock, scan_enable, holds)

    image = build / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    sources = [testbench, netlist_path] + delayed_cell_models(build) + sram_models(netlist)
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image)] + [str(s) for s in sources]
    compiled = subprocess.run(command, capture_output=True, text=True)
    compile_log = build / "compile.log"
    compile_log.write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry: ifnone" not in line]
        print("\n".join(messages[-20:]))
        fail(f"iverilog stopped with exit code {compiled.returncode}, see {compile_log}")

    run_log = build / "run.log"
    try:
        run = subprocess.run([vvp, "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {TIME_LIMIT} s")
    run_log.write_text(run.stdout + run.stderr)
    samples = re.findall(rf"^SCAN (\d+) ([01xz]{{{CHAINS}}})$", run.stdout, flags=re.M)
    if run.returncode != 0 or "SCAN DONE" not in run.stdout or len(samples) != cycles:
        fail(f"simulation ended early (exit code {run.returncode}, {len(samples)} of {cycles} cycles), see {run_log}")
    inputs = ["".join(str(word >> index & 1) for word in pattern) for index in range(CHAINS)]
    outputs = ["".join(bits[CHAINS - 1 - index] for _, bits in samples) for index in range(CHAINS)]
    return inputs, outputs


def shift_length(pattern_in, pattern_out):
    """Shortest delay at which scan_out repeats scan_in, plain or inverted, over at least WINDOW cycles."""
    inverse = pattern_in.translate(str.maketrans("01", "10"))
    for length in range(len(pattern_in) - WINDOW + 1):
        tail = pattern_out[length:]
        if tail == pattern_in[:len(tail)]:
            return length, False
        if tail == inverse[:len(tail)]:
            return length, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched Verilog netlist")
    parser.add_argument("--top", help="top module, needed only when the netlist has several")
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD, help="folder for the testbench, models and logs")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=["rst_n=1"], metavar="PORT=VALUE",
                        help="value of an input during shift, 0 when not given")
    args = parser.parse_args()

    started = time.monotonic()
    if not args.netlist.is_file():
        fail(f"netlist {args.netlist} is missing")
    liberty = kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = read_liberty(liberty)
    netlist = Netlist(args.netlist, args.top, cells)
    holds = dict((item.split("=", 1)[0], int(item.split("=", 1)[1], 0)) for item in args.hold)
    args.build.mkdir(parents=True, exist_ok=True)
    print(f"Scan check of {args.netlist} (top {netlist.top})")

    macros = {master for master in netlist.unknown_masters if master.startswith("RM_IHPSG13_")}
    strangers = netlist.unknown_masters - macros
    if strangers:
        fail(f"cells not in {liberty.name}: {', '.join(sorted(strangers))}")
    for port in (args.clock, args.scan_enable):
        if port not in netlist.inputs:
            fail(f"the netlist has no input {port}")

    # Scan flops and enables
    flops = [instance for instance in netlist.instances if instance.master in cells and cells[instance.master].flop]
    scan_flops = [instance for instance in flops if cells[instance.master].scan]
    gates = [instance for instance in netlist.instances
             if instance.master in cells and cells[instance.master].gate_test_pin]
    print(f"  {len(flops)} flops, {len(scan_flops)} of them scan flops, {len(gates)} clock gates, "
          f"{sum(instance.master in macros for instance in netlist.instances)} macros")
    if not flops:
        problem("the netlist has no flop")
    if len(scan_flops) != len(flops):
        plain_flops = [instance.name for instance in flops if not cells[instance.master].scan]
        problem(f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")
    open_inputs = [instance.name for instance in scan_flops
                   if not instance.pins.get(cells[instance.master].pin_of("test_scan_in"))]
    if open_inputs:
        problem(f"open scan inputs: {len(open_inputs)}, first on {open_inputs[0]}")
    stray = []
    for instance in scan_flops + gates:
        cell = cells[instance.master]
        pin = cell.gate_test_pin or cell.pin_of("test_scan_enable")
        kind, thing, _, inverted = trace_back(netlist, cells, instance.pins.get(pin, ""))
        if kind != "port" or thing != args.scan_enable or inverted:
            stray.append(f"{instance.name} ({pin} from {describe(kind, thing, None)})")
    if stray:
        problem(f"{len(stray)} scan enables or clock gate test pins not driven by {args.scan_enable}, first {stray[0]}")
    else:
        print(f"  every scan enable and clock gate test pin is driven by {args.scan_enable}")

    # Chains, from scan_out back to scan_in
    owners = {}
    chains = {}
    for index in range(CHAINS):
        try:
            chain, inverted = trace_chain(netlist, cells, index, owners)
        except ValueError as error:
            problem(f"no scan chain from scan_in[{index}] to scan_out[{index}]: {error}")
            continue
        chains[index] = (chain, inverted)
        print(f"  chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]"
              + (", inverting" if inverted else ""))
        if not chain:
            problem(f"chain {index} has no flop")
    if len(chains) == CHAINS:
        lengths = [len(chain) for chain, _ in chains.values()]
        print(f"  {len(owners)} of {len(scan_flops)} scan flops on the chains, lengths {min(lengths)} to {max(lengths)}")
        if len(owners) != len(scan_flops):
            missing = [instance.name for instance in scan_flops if instance.name not in owners]
            problem(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        if max(lengths) - min(lengths) > 1:
            problem(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    # Shift
    # When some chains are broken we still shift the others, over twice the
    # even share of flops, so that the log shows what the broken ones do.
    longest = max([len(chain) for chain, _ in chains.values()], default=0)
    if len(chains) != CHAINS:
        longest = min(len(scan_flops), max(longest, 2 * math.ceil(len(scan_flops) / CHAINS)))
    if not chains:
        print("  not simulated, since no chain was traced")
    else:
        inputs, outputs = simulate(netlist, args.netlist, args.build, longest + WINDOW, args.clock, args.scan_enable,
                                   holds)
    for index in range(CHAINS if chains else 0):
        length, inverted = shift_length(inputs[index], outputs[index])
        traced = chains.get(index)
        if length is None:
            seen = outputs[index][-8:]
            message = f"scan_out[{index}] repeats no pattern from scan_in[{index}] within {longest} cycles, last bits {seen}"
            if traced:
                problem(message)
            else:
                print(f"  {message}")
            continue
        shifted = f"scan_out[{index}] repeats scan_in[{index}]" + (" inverted" if inverted else "") + \
                  f" after {length} cycles"
        if traced and (length, inverted) != (len(traced[0]), traced[1]):
            problem(f"{shifted}, but the chain has {len(traced[0])} flops")
        else:
            print(f"  {shifted}")

    seconds = time.monotonic() - started
    if failures:
        failures.sort(key=lambda message: not message.startswith("no scan chain"))
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        fail(f"{failures[0]}{more}, {seconds:.0f} s")
    lengths = sorted(len(chain) for chain, _ in chains.values())
    print(f"SCAN SHIFT PASS: {CHAINS} chains of {lengths[0]} to {lengths[-1]} flops hold all {len(scan_flops)} flops "
          f"and shift at least {WINDOW} bits each at their traced length, {seconds:.0f} s")


if __name__ == "__main__":
    main()
