# ==============================================================================
# check_targets_pins.py
# Pin edges and order of cc_slice or cc_top
# ==============================================================================
# Run inside OpenROAD: openroad -no_init -exit -python check_targets_pins.py DATABASE

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets_common as common


def on_edge(box, die, edge):
    return {
        "east": box.xMax() == die.xMax(),
        "west": box.xMin() == die.xMin(),
        "north": box.yMax() == die.yMax(),
        "south": box.yMin() == die.yMin(),
    }[edge]


# ------------------------------------------------------------------------------
# cc_slice
# ------------------------------------------------------------------------------

# The specification sets no pin order, only that every port is on the edge
# facing the spine and that each bus can be kept in one group. Each bus must
# therefore be one run of pins along the edge, whatever the order of the buses.
def check_slice(target, block):
    settings = common.read_settings("cc_slice")
    edge = common.setting(settings, "pin_edge")
    if edge not in ("east", "west", "north", "south"):
        raise common.InputError(f"pin_edge {edge} is not an edge")
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    terms = common.signal_terms(block)
    if not terms:
        raise common.InputError("the slice has no signal ports")
    off_edge = 0
    placed = []
    for term in terms:
        boxes = common.term_boxes(term)
        if not target.expect(boxes, f"port {term.getName()} has no pin shape"):
            off_edge += 1
            continue
        if not all(on_edge(box, die, edge) for box in boxes):
            off_edge += 1
            box = boxes[0]
            target.expect(False, f"port {term.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um "
                                 f"is not on the {edge} edge")
            continue
        along = boxes[0].yMin() + boxes[0].yMax() if edge in ("east", "west") else boxes[0].xMin() + boxes[0].xMax()
        placed.append((along, term.getName()))

    runs = []
    for _, name in sorted(placed):
        bus = common.bus_name(name)
        if not runs or runs[-1] != bus:
            runs.append(bus)
    split = sorted({bus for bus in runs if runs.count(bus) > 1})
    for bus in split:
        target.expect(False, f"bus {bus} is split into {runs.count(bus)} groups along the edge")

    print(f"cc_slice: {len(terms)} signal ports, {len(set(runs))} buses, {off_edge} off the {edge} edge")
    target.figure("cc_slice_pins_out_of_place", off_edge + len(split))


# ------------------------------------------------------------------------------
# cc_top
# ------------------------------------------------------------------------------

def check_top(target, block):
    settings = common.read_settings("cc_top")
    slice_name = common.setting(settings, "slice_name")
    slice_count = common.setting(settings, "slice_count", int)
    window = common.setting(settings, "pin_window", float)
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == slice_name]
    if len(slices) != slice_count:
        raise common.InputError(f"{len(slices)} instances of {slice_name}, expected {slice_count}")

    # Spine between the two columns
    middle = (die.xMin() + die.xMax()) / 2
    west = [inst for inst in slices if inst.getBBox().xMax() <= middle]
    east = [inst for inst in slices if inst.getBBox().xMin() >= middle]
    if len(west) + len(east) != len(slices) or not west or not east:
        raise common.InputError("the slices do not stand in a west and an east column")
    spine_low = max(inst.getBBox().xMax() for inst in west)
    spine_high = min(inst.getBBox().xMin() for inst in east)
    spine = (spine_low + spine_high) / 2
    print(f"cc_top: spine {spine_low / dbu:.3f} to {spine_high / dbu:.3f} um, centre {spine / dbu:.3f} um")

    # Top pins
    terms = common.signal_terms(block)
    if not terms:
        raise common.InputError("the top has no signal ports")
    reach = 0
    for term in terms:
        boxes = common.term_boxes(term)
        if not target.expect(boxes, f"port {term.getName()} has no pin shape"):
            continue
        for box in boxes:
            target.expect(on_edge(box, die, "south"), f"port {term.getName()} is not on the south edge")
            offset = max(abs(box.xMin() - spine), abs(box.xMax() - spine))
            reach = max(reach, offset)
            target.expect(2 * offset <= window * dbu,
                          f"port {term.getName()} at x {box.xMin() / dbu:.3f} um is outside the "
                          f"{window} um pin window on the spine")

    # Slice pins toward the spine
    for inst in sorted(slices, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        facing = "east" if inst in west else "west"
        astray = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            edge = pin.xMax() == box.xMax() if facing == "east" else pin.xMin() == box.xMin()
            if not edge:
                astray.append(iterm.getMTerm().getName())
        target.expect(not astray, f"{inst.getName()}: {len(astray)} pins do not face the spine ({facing} edge), "
                                  f"first {astray[0] if astray else ''}")

    print(f"cc_top: {len(terms)} signal ports, pin window {window} um")
    target.figure("cc_top_pin_window_um", f"{2 * reach / dbu:.3f}")


def check(target, path):
    block = common.open_block(path)
    if block.getName() == "cc_slice":
        check_slice(target, block)
    else:
        check_top(target, block)


sys.exit(common.main("check_targets_pins.py", check, ["DATABASE"]))
