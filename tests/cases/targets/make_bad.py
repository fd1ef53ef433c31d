# ==============================================================================
# make_bad.py
# Deliberately bad databases and views for the target checks
# ==============================================================================
# Run inside OpenROAD:
#   openroad -no_init -exit -python make_bad.py SLICE_DB FLOORPLAN_DB TOP_DB VIEWS OUT
#
# Each output breaks exactly one target, and its check must fail on it.

import pathlib
import re
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise SystemExit(f"make_bad.py: unreadable database {path}")
    return database, database.getChip().getBlock()


def save(database, out, name):
    odb.write_db(database, str(out / name))
    print(f"make_bad.py: wrote {out / name}")


def move_pin(block, name, x, y):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"make_bad.py: no port {name}")
    old = list(term.getBPins())[0]
    box = list(old.getBoxes())[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x, y, x + width, y + height)
    pin.setPlacementStatus("PLACED")


def pin_box(block, name):
    return list(list(block.findBTerm(name).getBPins())[0].getBoxes())[0]


# A fixed instance is released for the change and fixed again.
def turn(inst, orientation):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orientation)
    inst.setPlacementStatus(status)


def shift(inst, dx, dy):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


def instance(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"make_bad.py: no instance {name}")
    return inst


# ------------------------------------------------------------------------------
# cc_slice
# ------------------------------------------------------------------------------

# Every LVT cell with an SLVT twin takes the twin.
def slice_slvt(path, out):
    database, block = load(path)
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith("_L") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        twin = database.findMaster(name[:-2] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"make_bad.py: {swapped} cells made SLVT")
    save(database, out, "slice_slvt.odb")


# The core is a quarter wider, so the utilisation falls out of its window.
def slice_wide(path, out):
    database, block = load(path)
    core = block.getCoreArea()
    die = block.getDieArea()
    extra = core.dx() // 4
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + extra, die.yMax()))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + extra, core.yMax()))
    save(database, out, "slice_wide.odb")


# upd_data[0] moves in among the ack_desc pins and scan_in[0] to the north edge.
def slice_pins(path, out):
    database, block = load(path)
    die = block.getDieArea()
    target = pin_box(block, "ack_desc[80]")
    source = pin_box(block, "upd_data[0]")
    move_pin(block, "upd_data[0]", source.xMin(), target.yMin())
    scan = pin_box(block, "scan_in[0]")
    move_pin(block, "scan_in[0]", (die.xMin() + die.xMax()) // 2, die.yMax() - (scan.yMax() - scan.yMin()))
    save(database, out, "slice_pins.odb")


def slice_orientation(path, out):
    database, block = load(path)
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    turn(macro, "R0")
    print(f"make_bad.py: {macro.getName()} turned to R0")
    save(database, out, "slice_orientation.odb")


# ------------------------------------------------------------------------------
# cc_top
# ------------------------------------------------------------------------------

# Rows 0 and 1 move 7 um south, which widens the channel below row 2.
def top_channel(path, out):
    database, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    for index in range(4):
        shift(instance(block, f"u_slice{index}"), 0, -7 * dbu)
    save(database, out, "top_channel.odb")


# ahb_hsel moves 60 um east of the spine, and u_slice3 turns its pins away.
def top_pins(path, out):
    database, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    box = pin_box(block, "ahb_hsel")
    move_pin(block, "ahb_hsel", box.xMin() + 60 * dbu, box.yMin())
    turn(instance(block, "u_slice3"), "R0")
    save(database, out, "top_pins.odb")


def top_orientation(path, out):
    database, block = load(path)
    turn(instance(block, "u_slice1"), "R0")
    save(database, out, "top_orientation.odb")


# ------------------------------------------------------------------------------
# Slice views without their clock insertion
# ------------------------------------------------------------------------------

def strip_insertion(text):
    pattern = re.compile(r"timing\s*\(\s*\)\s*\{")
    kept = []
    start = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < start:
            continue
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if "_clock_tree_path" in text[match.start():index]:
            kept.append(text[start:match.start()])
            start = index
            removed += 1
    kept.append(text[start:])
    return "".join(kept), removed


def views_without_insertion(views, out):
    folder = out / "views"
    folder.mkdir(exist_ok=True)
    for corner in ("ss", "tt", "ff"):
        source = views / f"cc_slice_{corner}.lib"
        if not source.is_file():
            raise SystemExit(f"make_bad.py: missing slice view {source}")
        text, removed = strip_insertion(source.read_text())
        if removed == 0:
            raise SystemExit(f"make_bad.py: {source} has no clock_tree_path arc to remove")
        (folder / source.name).write_text(text)
        print(f"make_bad.py: wrote {folder / source.name} without {removed} clock_tree_path arcs")


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: make_bad.py SLICE_DB FLOORPLAN_DB TOP_DB VIEWS OUT")
    slice_db, floorplan_db, top_db, views, out = (pathlib.Path(argument) for argument in sys.argv[1:])
    for path in (slice_db, floorplan_db, top_db):
        if not path.is_file():
            raise SystemExit(f"make_bad.py: missing database {path}")
    out.mkdir(parents=True, exist_ok=True)

    slice_slvt(slice_db, out)
    slice_wide(floorplan_db, out)
    slice_pins(slice_db, out)
    slice_orientation(slice_db, out)
    top_channel(top_db, out)
    top_pins(top_db, out)
    top_orientation(top_db, out)
    views_without_insertion(views, out)


main()
