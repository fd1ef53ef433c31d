# ==============================================================================
# unit_png.py
# Die picture of placed cells coloured by unit
# ==============================================================================
# Run inside OpenROAD: openroad -python -no_init -no_splash -exit -threads 2 unit_png.py DB PNG [WIDTH]

import os
import re
import sys
from collections import defaultdict

import odb

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError:
    kdb = klay = None

LEGEND_PX = 400
MARGIN_PX = 20
TITLE_PX = 50
FONT_SIZE = 1
CHAR_PX = 9
LINE_PX = 14
ROW_PX = 20
SWATCH_PX = 36
GAP_PX = 4
MARK_PX = 4
SMALL_ARRAY = 100
SMALL_UNIT = 200

PALETTE = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22,
    0x17becf, 0x1a1a8c, 0xfdbf6f, 0xffd92f, 0x66c2a5, 0xa6cee3, 0xfb9a99, 0x6a3d9a,
    0xb15928, 0xb2df8a,
]
INSERTED_COLOUR = 0xbdbdbd
OUTLINE_COLOUR = 0x202020
CORE_COLOUR = 0x808080
MACRO_FILL = 0xf2f2f2
TEXT_COLOUR = 0x000000
BACKGROUND = 0xffffff

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_MASTER = re.compile(r"TAPCELL|FILLER|DECAP|FILL\d", re.IGNORECASE)
INSERTED_NAME = re.compile(r"(clkbuf_|clkload\d|delaybuf_|hold\d|place\d|rebuffer\d|split\d|wire\d|"
                           r"load_slew\d|clone\d|input\d|output\d|max_cap\d|max_length\d|ANTENNA)")
GENERATE_SCOPE = re.compile(r"\w+\[\d+\]")
ODB_HEADER = b"EHTABDAN"


def fail(message):
    sys.stderr.write(f"unit_png.py: {message}\n")
    sys.exit(1)


# Units from instance names
def unit_of(name):
    plain = name.replace("\\", "")
    if "/" in plain:
        return plain.split("/")[0]
    scopes = plain.split(".")
    if len(scopes) == 1:
        return None
    unit = scopes[0]
    if GENERATE_SCOPE.fullmatch(unit) and len(scopes) > 2 and not GENERATE_SCOPE.fullmatch(scopes[1]):
        unit += "." + scopes[1]
    return unit


def merge_small_arrays(boxes):
    arrays = defaultdict(list)
    for unit in boxes:
        arrays[re.sub(r"\[\d+\]", "[*]", unit)].append(unit)
    merged = {}
    for array, units in arrays.items():
        cells = sum(len(boxes[unit]) for unit in units)
        if len(units) > 1 and cells / len(units) < SMALL_ARRAY:
            merged[array] = [box for unit in units for box in boxes[unit]]
        else:
            merged.update((unit, boxes[unit]) for unit in units)
    return merged


def read_cells(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")

    # read_db aborts the whole process on a foreign file, so the header is checked first.
    with open(path, "rb") as handle:
        if handle.read(len(ODB_HEADER)) != ODB_HEADER:
            fail(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read a block from {path}")
    block = db.getChip().getBlock()

    units = defaultdict(list)
    inserted, macros = [], []
    skipped = unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith(("BLOCK", "PAD")):
            bbox = inst.getBBox()
            macros.append((inst.getName().replace("\\", ""), master.getName(),
                           (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())))
            continue
        if master.isFiller() or master.getType() in PHYSICAL_TYPES or PHYSICAL_MASTER.search(master.getName()):
            skipped += 1
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        bbox = inst.getBBox()
        box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        if inst.getSourceType() == "TIMING" or INSERTED_NAME.match(inst.getName()):
            inserted.append(box)
        else:
            units[unit_of(inst.getName())].append(box)

    placed = len(inserted) + sum(len(boxes) for boxes in units.values())
    if placed == 0:
        fail(f"{path} has no placed standard cells ({unplaced} unplaced)")
    return db, block, units, inserted, macros, skipped


# Label lines, broken after a scope so they fit a narrow macro
def label_lines(name, master, room):
    lines = [""]
    for scope in re.findall(r"[^.]+\.?", name):
        if lines[-1] and len(lines[-1]) + len(scope.rstrip(".")) > room:
            lines.append("")
        lines[-1] += scope
    if len(master) <= room:
        lines.append(master)
    return lines


def place_text(shapes, text, x, y, centre=False):
    text_shape = kdb.Text(text, kdb.Trans(int(x), int(y)))
    if centre:
        text_shape.halign = kdb.HAlign.HAlignCenter
        text_shape.valign = kdb.VAlign.VAlignCenter
    shapes.insert(text_shape)


# Close gaps narrower than GAP_PX, so a unit reads as an area and not as noise.
# A unit of few cells has each cell drawn at least MARK_PX wide, so it stays visible.
def unit_region(boxes, pixel):
    mark = int(MARK_PX * pixel / 2) if len(boxes) < SMALL_UNIT else 0
    region = kdb.Region()
    for box in boxes:
        shape = kdb.Box(*box)
        if shape.width() < 2 * mark or shape.height() < 2 * mark:
            shape = kdb.Box(shape.center(), shape.center()).enlarged(mark, mark) + shape
        region.insert(shape)
    gap = int(pixel * GAP_PX / 2)
    return region.merged().sized(gap).sized(-gap)


def draw(path, picture, width):
    if kdb is None:
        fail("the klayout Python module cannot be imported inside OpenROAD")
    db, block, units, inserted, macros, skipped = read_cells(path)
    dbu = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Picture geometry
    scale = (width - LEGEND_PX - 2 * MARGIN_PX) / die.dx()
    height = int(die.dy() * scale) + TITLE_PX + 2 * MARGIN_PX
    pixel = 1 / scale
    view_box = kdb.Box(int(die.xMin() - MARGIN_PX * pixel), int(die.yMin() - MARGIN_PX * pixel),
                       int(die.xMax() + (LEGEND_PX + MARGIN_PX) * pixel),
                       int(die.yMax() + (TITLE_PX + MARGIN_PX) * pixel))

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(block.getName())
    styles = []

    def layer(colour, frame=None, hollow=False, line=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour, colour if frame is None else frame, hollow, line))
        return top.shapes(index)

    # Standard cells, inserted ones drawn first and so below the units
    groups = merge_small_arrays({unit: boxes for unit, boxes in units.items() if unit is not None})
    if None in units:
        groups[f"{block.getName()} top level"] = units[None]
    order = sorted(groups, key=lambda unit: (-len(groups[unit]), unit))
    inserted_shapes = layer(INSERTED_COLOUR)
    inserted_shapes.insert(unit_region(inserted, pixel))
    legend = []
    for index, unit in enumerate(order):
        shapes = layer(PALETTE[index % len(PALETTE)])
        shapes.insert(unit_region(groups[unit], pixel))
        legend.append((shapes, unit, len(groups[unit])))
    legend.append((inserted_shapes, "CTS and repair cells", len(inserted)))

    # Macros and hardened blocks
    macro_shapes = layer(MACRO_FILL, frame=OUTLINE_COLOUR, line=2)
    # The view marks a text origin with a dot in the frame colour, so the frame is kept white.
    text_shapes = layer(TEXT_COLOUR, frame=BACKGROUND)
    for name, master, corners in macros:
        bbox = kdb.Box(*corners)
        macro_shapes.insert(bbox)
        lines = label_lines(name, master, int(bbox.width() * scale / CHAR_PX) - 1)
        first = bbox.center().y + (len(lines) - 1) * LINE_PX * pixel / 2
        for number, line in enumerate(lines):
            place_text(text_shapes, line, bbox.center().x, first - number * LINE_PX * pixel, centre=True)

    # Die and core
    layer(0, frame=OUTLINE_COLOUR, hollow=True, line=2).insert(
        kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    layer(0, frame=CORE_COLOUR, hollow=True).insert(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    # Title
    cells = sum(count for _, _, count in legend)
    place_text(text_shapes, f"{block.getName()}  {os.path.basename(path)}", die.xMin(),
               die.yMax() + (MARGIN_PX + 12) * pixel)
    place_text(text_shapes, f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, "
               f"{cells} standard cells coloured by unit", die.xMin(), die.yMax() + 10 * pixel)

    # Legend
    left = die.xMax() + 2 * MARGIN_PX * pixel
    swatch = (SWATCH_PX - 8) * pixel
    row = die.yMax() - LINE_PX * pixel
    place_text(text_shapes, "  cells  unit", left + SWATCH_PX * pixel, row)
    for shapes, unit, count in legend:
        row -= ROW_PX * pixel
        shapes.insert(kdb.Box(int(left), int(row), int(left + swatch), int(row + LINE_PX * pixel)))
        place_text(text_shapes, f"{count:7d}  {unit}", left + SWATCH_PX * pixel, row)
    row -= ROW_PX * pixel * 1.5
    macro_shapes.insert(kdb.Box(int(left), int(row), int(left + swatch), int(row + LINE_PX * pixel)))
    masters = defaultdict(int)
    for _, master, _ in macros:
        masters[master] += 1
    place_text(text_shapes, "         macro or hardened block", left + SWATCH_PX * pixel, row)
    for master, count in sorted(masters.items()):
        row -= LINE_PX * pixel
        place_text(text_shapes, f"{count:7d}  {master}", left + SWATCH_PX * pixel, row)
    row -= ROW_PX * pixel * 0.5
    notes = ["CTS and repair cells are the clock tree,", "hold and repair buffers and tie cells.",
             "Fill, tap and decap cells are not", f"drawn ({skipped} cells), nor is routing."]
    if any("[*]" in unit for unit in order):
        notes += ["Generate arrays of small members", "are merged into one unit ([*])."]
    for note in notes:
        row -= LINE_PX * pixel
        place_text(text_shapes, note, left, row)

    # Rendering
    view = klay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-color", "#000000"), ("default-font-size", str(FONT_SIZE))):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, frame, hollow, line in styles:
        info = layout.get_info(index)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = 1 if hollow else 0
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(picture, width, height, 0, 1, 0, view_box.to_dtype(layout.dbu), False)
    print(f"unit_png.py: {picture} {width} x {height} px, {len(order)} units, {cells} cells")


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: unit_png.py DATABASE PICTURE [WIDTH]")
    draw(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 1200)


main()
