"""Draw a placed or routed database as a small PNG, cells coloured by unit.

Run inside OpenROAD: openroad -python -exit scripts/layout_picture.py DB PNG [UM_PER_PIXEL]
"""

import struct
import sys
import zlib

import odb
from openroad import Design, Tech

UNIT_COLOURS = {
    "u_input.": (230, 159, 0),
    "u_magnitude.": (240, 228, 66),
    "u_sorter.": (213, 94, 0),
    "u_gate.": (204, 121, 167),
    "u_ramp_buffer.": (86, 180, 233),
    "u_reference.": (0, 210, 210),
    "u_scaler.": (0, 158, 115),
    "u_gain.": (0, 114, 178),
    "u_output.": (153, 102, 204),
}
OTHER = (170, 170, 170)
SPARE = (0, 0, 0)
MACRO = (90, 90, 90)
MACRO_EDGE = (20, 20, 20)
BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)
PIN = (200, 0, 0)


def unit_colour(name):
    for unit, colour in UNIT_COLOURS.items():
        if unit in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    microns_per_pixel = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = units * microns_per_pixel
    width = int(die.dx() / scale) + 1
    height = int(die.dy() / scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(box, colour, outline=None):
        left = max(0, int((box.xMin() - die.xMin()) / scale))
        right = min(width - 1, int((box.xMax() - die.xMin()) / scale))
        top = max(0, height - 1 - int((box.yMax() - die.yMin()) / scale))
        bottom = min(height - 1, height - 1 - int((box.yMin() - die.yMin()) / scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = outline and (row in (top, bottom) or column in (left, right))
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(outline if edge else colour)

    # Standard cells first, macros over them
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        paint(instance.getBBox(), unit_colour(instance.getName()))

    # Spare cells over the rest, so that every cluster shows
    for instance in block.getInsts():
        if instance.getName().startswith("spare_") and instance.isPlaced():
            paint(instance.getBBox(), SPARE)
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            paint(instance.getBBox(), MACRO, MACRO_EDGE)

    core = block.getCoreArea()
    for side in (odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + units),
                 odb.Rect(core.xMin(), core.yMax() - units, core.xMax(), core.yMax()),
                 odb.Rect(core.xMin(), core.yMin(), core.xMin() + units, core.yMax()),
                 odb.Rect(core.xMax() - units, core.yMin(), core.xMax(), core.yMax())):
        paint(side, CORE_EDGE)

    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getBPins():
            for shape in pin.getBoxes():
                grown = odb.Rect(shape.xMin() - 2 * units, shape.yMin() - 2 * units, shape.xMax() + 2 * units, shape.yMax() + 2 * units)
                paint(grown, PIN)

    write_png(picture, width, height, pixels)
    print(f"wrote {picture}: {width} x {height} pixels at {microns_per_pixel} um a pixel")


main()
