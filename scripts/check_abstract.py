"""Holds a block's LEF abstract and Liberty views to its netlist and layer plan."""

import argparse
import re
import sys

# Layer plan
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SOC_LAYERS = ["TopMetal2", "TopVia2"]

results = []


def record(status, check, detail):
    results.append((status, check, detail))


def expect(condition, check, detail):
    record("PASS" if condition else "FAIL", check, detail)


class Unreadable(Exception):
    pass


def netlist_ports(path, top):
    text = open(path).read()
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(([^)]*)\)\s*;", text, re.M)
    if not header:
        raise Unreadable(f"{path}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    widths = {}
    for direction, msb, lsb, declared in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in declared.split(","):
            widths[name.strip()] = (int(msb), int(lsb)) if msb else None
    ports = []
    for name in names:
        if name not in widths:
            raise Unreadable(f"{path}: port {name} of {top} has no declaration")
        if widths[name] is None:
            ports.append(name)
        else:
            msb, lsb = widths[name]
            step = 1 if lsb >= msb else -1
            ports.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
    return ports


def read_lef(path):
    macros = {}
    macro = pin = None
    geometry = None
    layer = None
    in_units = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if in_units:
            if words == ["END", "UNITS"]:
                in_units = False
            elif keyword != "DATABASE":
                raise Unreadable(f"{where}: {line.strip()}")
        elif geometry is not None:
            if keyword == "END":
                geometry = layer = None
            elif keyword == "LAYER":
                layer = words[1]
                geometry.append((layer, None))
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"{where}: shape before any layer")
                start = 3 if words[1] == "MASK" else 1
                numbers = [float(word) for word in words[start:] if word != ";"]
                geometry.append((layer, numbers))
            elif keyword == "VIA":
                geometry.append((words[-2] if words[-1] == ";" else words[-1], None))
            elif keyword != "CLASS":
                raise Unreadable(f"{where}: {line.strip()}")
        elif pin is not None:
            if keyword == "PORT":
                geometry = pin["shapes"]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "END":
                pin = None
            elif keyword not in ("DIRECTION", "SHAPE") and not keyword.startswith("ANTENNA"):
                raise Unreadable(f"{where}: {line.strip()}")
        elif macro is not None:
            if keyword == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                geometry = macro["obstructions"]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "END":
                macro = None
            elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                raise Unreadable(f"{where}: {line.strip()}")
        elif keyword == "MACRO":
            macro = {"pins": {}, "obstructions": [], "size": None}
            macros[words[1]] = macro
        elif keyword == "UNITS":
            in_units = True
        elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words != ["END", "LIBRARY"]:
            raise Unreadable(f"{where}: {line.strip()}")
    if macro is not None or pin is not None or geometry is not None:
        raise Unreadable(f"{path}: ends inside a block")
    return macros


def check_lef(path, top, ports):
    macros = read_lef(path)
    expect(list(macros) == [top], "macro", f"{', '.join(macros) or 'none'} in {path}")
    if top not in macros:
        return
    macro = macros[top]
    pins = macro["pins"]

    # Pins
    for port in ports:
        shapes = [shape for shape in pins.get(port, {"shapes": []})["shapes"] if shape[1]]
        if not shapes:
            record("FAIL", "pins", f"port {port} has no LEF pin with a shape")
    extra = [name for name, pin in pins.items() if name not in ports and pin["use"] not in ("POWER", "GROUND")]
    expect(not extra, "pins", f"{len(ports)} ports, signal pins outside the netlist: {' '.join(extra) or 'none'}")
    layers = {}
    for port in ports:
        for layer in {layer for layer, numbers in pins.get(port, {"shapes": []})["shapes"] if numbers}:
            layers[layer] = layers.get(layer, 0) + 1
    expect(set(layers) <= set(SIGNAL_LAYERS), "pin layers",
           ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none")

    # Supply pins
    for use in ("POWER", "GROUND"):
        supply = {name: pin for name, pin in pins.items() if pin["use"] == use}
        layers = {layer for pin in supply.values() for layer, numbers in pin["shapes"] if numbers}
        expect(supply and layers == {SUPPLY_PIN_LAYER}, "supply pins",
               f"{use}: {' '.join(supply) or 'none'} on {' '.join(sorted(layers)) or 'no layer'}")

    # Obstructions
    extents = {}
    for layer, numbers in macro["obstructions"]:
        if numbers:
            xs, ys = numbers[0::2], numbers[1::2]
            old = extents.get(layer, (min(xs), min(ys), max(xs), max(ys)))
            extents[layer] = (min(old[0], *xs), min(old[1], *ys), max(old[2], *xs), max(old[3], *ys))
    for layer in SIGNAL_LAYERS:
        extent = " ".join(f"{value:.3f}" for value in extents[layer]) if layer in extents else ""
        expect(layer in extents, "obstructions", f"{layer} {'over ' + extent if extent else 'open'}")

    # Layers left to the SoC
    # A via is known here by its name only, which names its cut layer.
    used = {layer for pin in pins.values() for layer, _ in pin["shapes"]}
    used |= {layer for layer, _ in macro["obstructions"]}
    for layer in SOC_LAYERS:
        users = sorted(name for name in used if layer.lower() in name.lower())
        expect(not users, "soc layers", f"{layer} {'in ' + ' '.join(users) if users else 'free'}")


def check_liberty(path, top, ports):
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    expect(cells == [top], "liberty cell", f"{' '.join(cells) or 'none'} in {path}")
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    missing = [port for port in ports if port not in pins]
    expect(not missing, "liberty pins", f"{path}: missing {' '.join(missing) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="jalousie")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="*", default=[])
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.liberty:
        parser.error("give --lef, --liberty or both")

    try:
        ports = netlist_ports(arguments.netlist, arguments.top)
        if arguments.lef:
            check_lef(arguments.lef, arguments.top, ports)
        for path in arguments.liberty:
            check_liberty(path, arguments.top, ports)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        record("FAIL", "unreadable", str(error))

    failed = sum(1 for status, _, _ in results if status == "FAIL")
    lines = [f"{status} {check}: {detail}" for status, check, detail in results]
    lines.append(f"abstract check: {failed} failed, {len(results) - failed} passed")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
