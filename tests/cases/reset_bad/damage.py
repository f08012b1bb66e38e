#!/usr/bin/env python3
"""Writes a copy of a jalousie netlist in which one control output register has lost its reset."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# The reset enters a register's next-state logic within a few gates of D.
CONE_DEPTH = 6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--register", default="u_output.entry_valid_q[0]",
                        help="register whose reset is removed (m_axis_tvalid by default)")
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = []
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append((master, name, pins, match))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = len(instances) - 1
            else:
                loads.setdefault(net, []).append((len(instances) - 1, pin))

    # Reset tree
    # The one reset register feeds the units through buffers and inverters. Each net of the tree is kept
    # with the value it has while reset is not asserted.
    reset_flops = [entry for entry in instances if "reset_n_q" in entry[1] and "df" in entry[0]]
    if len(reset_flops) != 1:
        sys.exit(f"expected one reset register, found {len(reset_flops)}")
    inactive = {reset_flops[0][2]["Q"]: 1}
    queue = deque(inactive)
    while queue:
        net = queue.popleft()
        for index, pin in loads.get(net, []):
            master, name, pins, _ = instances[index]
            kind = re.match(r"sg13g2_(buf|inv|dlygate)", master)
            if pin != "A" or not kind:
                continue
            output = pins.get("X", pins.get("Y"))
            if output not in inactive:
                inactive[output] = inactive[net] ^ (kind.group(1) == "inv")
                queue.append(output)

    # Register and its next-state cone
    targets = [entry for entry in instances if args.register in entry[1] and "df" in entry[0]]
    if len(targets) != 1:
        sys.exit(f"expected one register named {args.register}, found {len(targets)}")
    master, name, pins, _ = targets[0]
    edits = {}
    frontier = [(pins["D"], 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop()
        index = drivers.get(net)
        if index is None or index in seen or depth >= CONE_DEPTH:
            continue
        seen.add(index)
        gate_master, gate_name, gate_pins, _ = instances[index]
        if "df" in gate_master or gate_master.startswith("RM_"):
            continue
        for pin, source in gate_pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source in inactive:
                edits.setdefault(index, {})[pin] = inactive[source]
            else:
                frontier.append((source, depth + 1))
    if not edits:
        sys.exit(f"no reset input found within {CONE_DEPTH} gates of {name}")

    # Tie the reset inputs of the cone inactive
    pieces = []
    position = 0
    for index in sorted(edits, key=lambda i: instances[i][3].start()):
        gate_master, gate_name, gate_pins, match = instances[index]
        body = match.group(0)
        for pin, value in edits[index].items():
            body, count = re.subn(rf"\.{pin}\(\s*{re.escape(gate_pins[pin])}\s*\)", f".{pin}(1'b{value})", body)
            assert count == 1
            print(f"{gate_name.strip()} ({gate_master}) pin {pin} tied to {value}, was {gate_pins[pin].strip()}")
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = match.end()
    pieces.append(text[position:])
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(pieces))
    print(f"{name.strip()} has no reset in {args.output}")


if __name__ == "__main__":
    main()
