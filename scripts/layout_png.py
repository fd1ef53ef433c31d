# ==============================================================================
# layout_png.py
# Placement picture of a database, cells coloured by unit
# ==============================================================================

"""Run inside OpenROAD's Python:

    openroad -python -exit scripts/layout_png.py DATABASE PICTURE [WIDTH]

Macros and hardened blocks are grey boxes, standard cells are dots coloured by
the first part of their instance name, pins are red, and taps and fill are
left out. The legend is printed to standard output.
"""

import struct
import sys
import zlib

import odb

COLOURS = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
    (0, 0, 128), (128, 0, 0), (0, 128, 0), (128, 128, 0),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    for separator in (".", "/"):
        if separator in name:
            return name.split(separator)[0].lstrip("\\")
    return "top"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_png.py DATABASE PICTURE [WIDTH]")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"layout_png.py: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    die = block.getDieArea()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray([255] * (width * height * 3))

    def paint(x, y, colour):
        column = int((x - die.xMin()) * scale)
        row = height - 1 - int((y - die.yMin()) * scale)
        if 0 <= column < width and 0 <= row < height:
            index = 3 * (row * width + column)
            pixels[index:index + 3] = bytes(colour)

    def box(rect, colour, outline_only=False):
        for x in range(int((rect.xMin() - die.xMin()) * scale), int((rect.xMax() - die.xMin()) * scale) + 1):
            for y in range(int((rect.yMin() - die.yMin()) * scale), int((rect.yMax() - die.yMin()) * scale) + 1):
                edge = (x in (int((rect.xMin() - die.xMin()) * scale), int((rect.xMax() - die.xMin()) * scale))
                        or y in (int((rect.yMin() - die.yMin()) * scale), int((rect.yMax() - die.yMin()) * scale)))
                if outline_only and not edge:
                    continue
                paint(die.xMin() + x / scale, die.yMin() + y / scale, (60, 60, 60) if edge else colour)

    units = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box(inst.getBBox(), (200, 200, 200))
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
            continue
        if not inst.isPlaced():
            continue
        unit = unit_of(inst.getName())
        colour = units.setdefault(unit, COLOURS[len(units) % len(COLOURS)])
        bbox = inst.getBBox()
        paint((bbox.xMin() + bbox.xMax()) // 2, (bbox.yMin() + bbox.yMax()) // 2, colour)

    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                paint((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2, (230, 0, 0))

    box(die, (255, 255, 255), outline_only=True)
    write_png(sys.argv[2], width, height, pixels)
    for unit, colour in sorted(units.items()):
        print(f"{unit:24s} rgb{colour}")


main()
