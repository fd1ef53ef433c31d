# ==============================================================================
# check_top_floorplan.py
# Holds the placed cc_top to its floorplan targets
# ==============================================================================
# Run inside OpenROAD: openroad -no_init -exit -python check_top_floorplan.py DB

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import SettingsError, read_settings

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "top", "settings.tcl")
MAX_CHANNEL_UM = 10.0
TRACK_PITCH_UM = {"M4": (0.048, 0.012), "M6": (0.064, 0.016)}


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_top_floorplan.py DATABASE")
    path = sys.argv[1]
    if not os.path.isfile(path):
        raise SystemExit(f"missing database {path}")
    try:
        settings = read_settings(SETTINGS)
    except SettingsError as error:
        raise SystemExit(f"check_top_floorplan.py: {error}")
    for key in ("slice_name", "slice_count", "row_count", "spine_width", "pin_window", "pin_layers",
                "max_routing_layer"):
        if key not in settings:
            raise SystemExit(f"{SETTINGS}: no setting {key}")

    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"unreadable database {path}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    grid = max(1, tech.getManufacturingGrid())
    um = lambda value: value / dbu
    check = Checker()

    # Slices
    die = block.getDieArea()
    core = block.getCoreArea()
    slice_count = int(settings["slice_count"])
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["slice_name"]]
    check.expect(len(slices) == slice_count, f"{len(slices)} slices, expected {slice_count}")
    by_name = {inst.getName(): inst for inst in slices}
    for index in range(slice_count):
        name = f"u_slice{index}"
        inst = by_name.get(name)
        if inst is None:
            check.expect(False, f"{name} missing")
            continue
        box = inst.getBBox()
        status = inst.getPlacementStatus()
        orient = "R0" if index % 2 == 0 else "MY"
        check.expect(status in ("PLACED", "FIRM", "LOCKED", "COVER"), f"{name} is {status}")
        check.expect(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, expected {orient}")
        check.expect(box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                     and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(), f"{name} leaves the core")
        check.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} is off the manufacturing grid")

        # Horizontal pins must sit on the top's tracks, mirrored or not. R0 and
        # MY keep the pins' heights above the slice's lower edge.
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None or layer.getName() not in TRACK_PITCH_UM:
                        continue
                    pitch, offset = TRACK_PITCH_UM[layer.getName()]
                    centre = (box.yMin() + (geometry.yMin() + geometry.yMax()) / 2) / dbu
                    steps = (centre - offset) / pitch
                    check.expect(abs(steps - round(steps)) < 1e-3,
                                 f"{name}/{mterm.getName()} at y {centre:.3f} is off the {layer.getName()} tracks")

    for first in range(len(slices)):
        for second in range(first + 1, len(slices)):
            a, b = slices[first].getBBox(), slices[second].getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            check.expect(not overlap, f"{slices[first].getName()} overlaps {slices[second].getName()}")

    # Rows, spine and channels
    rows = int(settings["row_count"])
    spine = None
    previous_top = None
    if len(by_name) == slice_count:
        for row in range(rows):
            west = by_name[f"u_slice{2 * row}"].getBBox()
            east = by_name[f"u_slice{2 * row + 1}"].getBBox()
            check.expect(west.yMin() == east.yMin(), f"row {row}: slices at different heights")
            check.expect(west.xMax() < east.xMin(), f"row {row}: west slice is not west of the east one")
            gap = (um(west.xMax()), um(east.xMin()))
            if spine is None:
                spine = gap
            check.expect(abs(gap[0] - spine[0]) < 1e-3 and abs(gap[1] - spine[1]) < 1e-3,
                         f"row {row}: spine {gap[0]:.3f}-{gap[1]:.3f} differs from row 0")
            check.expect(abs(gap[1] - gap[0] - float(settings["spine_width"])) < 0.06,
                         f"row {row}: spine is {gap[1] - gap[0]:.3f} um wide")
            if previous_top is not None:
                channel = um(west.yMin() - previous_top)
                check.expect(0 < channel <= MAX_CHANNEL_UM, f"row {row}: channel below is {channel:.3f} um")
            previous_top = west.yMax()

    # Pins
    pin_layers = settings["pin_layers"].split()
    window = float(settings["pin_window"])
    centre = um(die.xMin() + die.xMax()) / 2
    bterms = list(block.getBTerms())
    check.expect(len(bterms) > 0, "no ports")
    for bterm in bterms:
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = list(bterm.getBPins())
        if not bpins:
            check.expect(False, f"port {bterm.getName()} has no pin")
            continue
        for bpin in bpins:
            check.expect(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"),
                         f"port {bterm.getName()} is not placed")
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                x = um(box.xMin() + box.xMax()) / 2
                check.expect(box.yMin() == die.yMin(), f"port {bterm.getName()} is not on the south edge")
                check.expect(layer in pin_layers, f"port {bterm.getName()} is on {layer}")
                check.expect(abs(x - centre) <= window / 2,
                             f"port {bterm.getName()} at x {x:.3f} is outside the pin window")

    # Routing and supply layers
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top_signal = settings["max_routing_layer"]
    check.expect(top_signal == "M7", f"signal routing ends on {top_signal}, expected M7")
    above = routing[routing.index(top_signal) + 1:] if top_signal in routing else []
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        layers = {shape.getTechLayer().getName() for shape in wire.getShapes() if not shape.isVia()}
        check.expect(not (layers & set(above)), f"net {net.getName()} is routed above {top_signal}")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            check.expect(False, f"no {net_name} net")
            continue
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        for layer in ("M1", "M7", "M8", "M9"):
            check.expect(layer in layers, f"{net_name} has no {layer} straps")

    # Standard cells in the foot and the spine
    if spine is not None and len(by_name) == slice_count:
        foot_top = min(inst.getBBox().yMin() for inst in slices)
        spine_x0 = int(round(spine[0] * dbu))
        spine_x1 = int(round(spine[1] * dbu))
        stray = []
        cells = 0
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            cells += 1
            box = inst.getBBox()
            in_foot = box.yMax() <= foot_top
            in_spine = box.xMin() >= spine_x0 and box.xMax() <= spine_x1
            inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() \
                and box.yMax() <= core.yMax()
            if not (inside and (in_foot or in_spine)):
                stray.append(inst.getName())
        check.expect(cells > 0, "no standard cells")
        check.expect(not stray, f"{len(stray)} of {cells} cells outside the foot and the spine"
                     + (f", first {stray[0]}" if stray else ""))

        # Each row station stands beside its own row.
        for row in range(rows):
            box = by_name[f"u_slice{2 * row}"].getBBox()
            prefix = f"g_row[{row}].u_station/"
            heights = [inst.getLocation()[1] for inst in block.getInsts()
                       if inst.getName().replace("\\", "").startswith(prefix)]
            check.expect(len(heights) > 0, f"row {row}: station has no cell")
            if heights:
                mean = sum(heights) / len(heights)
                check.expect(box.yMin() <= mean <= box.yMax(),
                             f"row {row}: station centre at y {um(mean):.1f} is not beside its row")

    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
