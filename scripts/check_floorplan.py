# ==============================================================================
# check_floorplan.py
# cc_slice floorplan checks against the flow settings
# ==============================================================================

"""Hold a placed cc_slice database to the settings in flow/slice/settings.tcl.

Run inside OpenROAD's Python:

    CHECK_DB=build/cc_slice/4_global_place.odb openroad -python -exit scripts/check_floorplan.py

CHECK_SETTINGS may name another settings file. Any failure, a missing file or
an unreadable setting exits non-zero.
"""

import os
import pathlib
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import SettingsError, read_settings

ROOT = pathlib.Path(__file__).resolve().parent.parent
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL")


class Checks:
    def __init__(self):
        self.failures = []
        self.passed = []

    def expect(self, condition, name, detail):
        if condition:
            self.passed.append(name)
        else:
            self.failures.append(f"{name}: {detail}")


def microns(value, dbu):
    return value / dbu


def main():
    database_path = os.environ.get("CHECK_DB")
    if not database_path or not pathlib.Path(database_path).is_file():
        print(f"check_floorplan.py: CHECK_DB missing or not a file ({database_path})")
        return 2
    settings_path = pathlib.Path(os.environ.get("CHECK_SETTINGS", ROOT / "flow" / "slice" / "settings.tcl"))
    if not settings_path.is_file():
        print(f"check_floorplan.py: no settings file {settings_path}")
        return 2
    try:
        settings = read_settings(settings_path)
    except SettingsError as error:
        print(f"check_floorplan.py: {error}")
        return 2

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    checks = Checks()

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]

    # Utilisation
    area = 0
    for inst in instances:
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        area += master.getWidth() * master.getHeight()
    utilisation = area / (core.dx() * core.dy())
    target = float(settings["target_utilisation"])
    window = float(settings["utilisation_window"])
    checks.expect(abs(utilisation - target) <= window, "utilisation",
                  f"{utilisation:.3f} is more than {window} from the target {target}")

    # Macros and their channels
    checks.expect(len(macros) > 0, "macros", "the design has no macros")
    orientation = settings["macro_orientation"]
    for inst in macros:
        checks.expect(inst.getOrient() == orientation, "macro orientation",
                      f"{inst.getName()} is {inst.getOrient()}, not {orientation}")

    channel = float(settings["channel_width"])
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    columns = sorted({inst.getBBox().xMax() for inst in macros})
    for east_edge in columns:
        covered = False
        for blockage in soft:
            box = blockage.getBBox()
            if (abs(box.xMin() - east_edge) <= dbu * 0.1
                    and box.xMax() - box.xMin() >= channel * dbu - 1
                    and box.yMin() <= core.yMin() and box.yMax() >= core.yMax()):
                covered = True
        checks.expect(covered, "channel keep-out",
                      f"no soft blockage of {channel} um along the column edge at x = {microns(east_edge, dbu):.3f} um")
    expected_columns = len(settings["macro_columns"].split()) // 3
    checks.expect(len(columns) == expected_columns, "macro columns",
                  f"{len(columns)} column edges found, {expected_columns} expected")

    # Pins
    pin_layers = settings["pin_layers"].split()
    terms = list(block.getBTerms())
    checks.expect(len(terms) > 0, "pins", "the design has no ports")
    for term in terms:
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            checks.expect(False, "pin placement", f"{term.getName()} has no pin shape")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            checks.expect(layer in pin_layers, "pin layer", f"{term.getName()} is on {layer}")
            checks.expect(box.xMax() == die.xMax(), "pin edge",
                          f"{term.getName()} is not on the east edge (x = {microns(box.xMax(), dbu):.3f} um)")

    # Routing layers
    lowest = settings["min_routing_layer"]
    highest = settings["max_routing_layer"]
    checks.expect(LAYER_ORDER.index(lowest) >= LAYER_ORDER.index("M1") and highest == "M6",
                  "routing layer limits", f"settings give {lowest} to {highest}, not within M1 to M6 with M6 on top")
    top = LAYER_ORDER.index(highest)
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() in LAYER_ORDER:
                    checks.expect(LAYER_ORDER.index(layer.getName()) <= top, "supply layers",
                                  f"{net.getName()} has a wire on {layer.getName()}")
    supply_layer = settings["supply_pin_layer"]
    for name in ("VDD", "VSS"):
        term = block.findBTerm(name)
        checks.expect(term is not None, "supply pins", f"no {name} port")
        if term is not None:
            layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
            checks.expect(layers == {supply_layer}, "supply pins", f"{name} pins are on {sorted(layers)}")

    # Scan flops
    scan_port = block.findBTerm(settings["scan_enable_port"])
    checks.expect(scan_port is not None, "scan enable", "no scan enable port")
    scan_nets = set()
    if scan_port is not None:
        # The enable may reach the flops through the repair buffers.
        pending = [scan_port.getNet()]
        while pending:
            net = pending.pop()
            if net is None or net.getName() in scan_nets:
                continue
            scan_nets.add(net.getName())
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and master.startswith("BUF"):
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal():
                            pending.append(output.getNet())
    prefix = settings["scan_flop_prefix"]
    flops = 0
    for inst in instances:
        master = inst.getMaster().getName()
        if not master.startswith(SEQUENTIAL_PREFIXES):
            continue
        flops += 1
        if not master.startswith(prefix):
            checks.expect(False, "scan flops", f"{inst.getName()} is a {master}")
            continue
        enable = inst.findITerm("SE")
        net = enable.getNet() if enable is not None else None
        checks.expect(net is not None and net.getName() in scan_nets, "scan enable",
                      f"{inst.getName()} SE is on {net.getName() if net else 'no net'}")
    checks.expect(flops > 0, "scan flops", "the design has no flops")

    # Verdict
    for failure in sorted(set(checks.failures)):
        count = checks.failures.count(failure)
        print(f"FAIL {failure}" + (f" (x{count})" if count > 1 else ""))
    names = sorted(set(checks.passed) - {failure.split(":")[0] for failure in checks.failures})
    print(f"check_floorplan.py: utilisation {utilisation:.3f}, {len(macros)} macros, {len(terms)} ports, {flops} flops")
    print(f"check_floorplan.py: passed {', '.join(names)}")
    if checks.failures:
        print(f"check_floorplan.py: {len(set(checks.failures))} distinct failures")
        return 1
    return 0


sys.exit(main())
