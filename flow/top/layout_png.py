# ==============================================================================
# layout_png.py
# cc_top placement picture and unit spread
# ==============================================================================
# Run inside OpenROAD: openroad -no_init -exit -python layout_png.py DB PNG

import os
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 2.0
UNITS = [
    ("u_ingress/", (220, 40, 40)),
    ("u_egress/", (40, 90, 220)),
    ("u_counters/", (30, 160, 60)),
    ("u_ahb_regs/", (200, 120, 0)),
    ("u_timestamp/", (150, 40, 160)),
    ("u_core_reset_sync/", (150, 40, 160)),
    ("g_row[0].u_station/", (0, 170, 170)),
    ("g_row[1].u_station/", (0, 130, 130)),
    ("g_row[2].u_station/", (0, 170, 170)),
    ("g_row[3].u_station/", (0, 130, 130)),
    ("u_spine_south/", (230, 80, 180)),
    ("u_spine_north/", (180, 40, 130)),
]
OTHER = (90, 90, 90)
SLICE = (205, 205, 205)
BLOCKAGE = (245, 225, 225)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: layout_png.py DATABASE PNG")
    path, picture = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        raise SystemExit(f"missing database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"unreadable database {path}")
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * PIXELS_PER_UM) + 1
    height = int(die.dy() / dbu * PIXELS_PER_UM) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        x0 = max(0, int(box.xMin() / dbu * PIXELS_PER_UM))
        x1 = min(width - 1, int(box.xMax() / dbu * PIXELS_PER_UM))
        y0 = max(0, int(box.yMin() / dbu * PIXELS_PER_UM))
        y1 = min(height - 1, int(box.yMax() / dbu * PIXELS_PER_UM))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE)

    # Unit spread
    spread = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), SLICE)
            continue
        if master.getName().startswith("TAPCELL"):
            continue
        name = inst.getName().replace("\\", "")
        colour = OTHER
        unit = "other"
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix):
                colour, unit = unit_colour, prefix.rstrip("/")
                break
        fill(inst.getBBox(), colour)
        x, y = inst.getLocation()
        entry = spread.setdefault(unit, [0, 1e18, 1e18, -1e18, -1e18, 0.0, 0.0])
        entry[0] += 1
        entry[1], entry[2] = min(entry[1], x), min(entry[2], y)
        entry[3], entry[4] = max(entry[3], x), max(entry[4], y)
        entry[5] += x
        entry[6] += y

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), (120, 120, 120), outline=True)

    write_png(picture, width, height, pixels)
    print(f"{'unit':22s} {'cells':>6s} {'x min':>7s} {'x max':>7s} {'y min':>7s} {'y max':>7s} {'x mean':>7s} {'y mean':>7s}")
    for unit, (count, x0, y0, x1, y1, sum_x, sum_y) in sorted(spread.items()):
        print(f"{unit:22s} {count:6d} {x0 / dbu:7.1f} {x1 / dbu:7.1f} {y0 / dbu:7.1f} {y1 / dbu:7.1f}"
              f" {sum_x / count / dbu:7.1f} {sum_y / count / dbu:7.1f}")
    print(f"picture {picture}: {width} x {height} px")


main()
