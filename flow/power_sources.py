"""Supply feed points where the SoC's TopMetal2 straps cross the block's TopMetal1 supply pins.

Run inside OpenROAD: openroad -python -exit flow/power_sources.py DB TOML [PITCH_UM]
Writes the sign-off [power] sources table.
"""

import sys

from openroad import Design, Tech

PIN_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")


def main():
    database, table = sys.argv[1], sys.argv[2]
    pitch = float(sys.argv[3]) if len(sys.argv) > 3 else 100.0

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # The straps run east to west, the first half a pitch above the die's
    # lower edge, since the SoC's strap grid is not known yet.
    straps = []
    y = die.yMin() + pitch * units / 2
    while y < die.yMax():
        straps.append(round(y))
        y += pitch * units

    lines = ["[power]"]
    for net in NETS:
        port = block.findBTerm(net)
        if port is None:
            sys.exit(f"no supply port {net}")
        stripes = [box for pin in port.getBPins() for box in pin.getBoxes()
                   if box.getTechLayer().getName() == PIN_LAYER and box.getDY() > box.getDX()]
        if not stripes:
            sys.exit(f"{net} has no {PIN_LAYER} pin stripe")
        points = sorted(((box.xMin() + box.xMax()) // 2, strap) for box in stripes for strap in straps
                        if box.yMin() <= strap <= box.yMax())
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{PIN_LAYER}", {x / units:.3f}, {y / units:.3f}],' for x, y in points]
        lines.append("]")
        print(f"{net}: {len(points)} feed points on {len(stripes)} stripes, straps every {pitch:g} um")
    with open(table, "w") as file:
        file.write("\n".join(lines) + "\n")


main()
