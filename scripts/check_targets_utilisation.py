# ==============================================================================
# check_targets_utilisation.py
# cc_slice utilisation at the floorplan stage
# ==============================================================================
# Run inside OpenROAD: openroad -no_init -exit -python check_targets_utilisation.py DATABASE
#
# Standard cells, tap cells and macros are counted over the core area. Fill and
# decap cells are left out.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets_common as common

SPACERS = ("CORE_SPACER", "CORE_ANTENNACELL")


def check(target, path):
    block = common.open_block(path, designs=("cc_slice",))
    settings = common.read_settings("cc_slice")
    planned = common.setting(settings, "target_utilisation", float)
    window = common.setting(settings, "utilisation_window", float)
    target.expect(abs(planned - common.SLICE_START_UTILISATION) < 1e-6,
                  f"target_utilisation {planned} is not the specified {common.SLICE_START_UTILISATION}")

    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        raise common.InputError(f"{path} has no core area")

    counted = {"cells": 0, "taps": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in SPACERS or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if master.isBlock():
            kind = "macros"
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        else:
            kind = "cells"
        counted[kind] += master.getWidth() * master.getHeight()
    if counted["taps"] == 0:
        raise common.InputError(f"{path} has no tap cells yet (taps go in at 3_pdn)")

    dbu = block.getDbUnitsPerMicron()
    for kind, area in counted.items():
        print(f"{kind:<8} {area / dbu / dbu:10.1f} um2")
    print(f"{'core':<8} {core_area / dbu / dbu:10.1f} um2 ({core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um)")

    utilisation = sum(counted.values()) / core_area
    target.expect(abs(utilisation - common.SLICE_START_UTILISATION) <= window,
                  f"utilisation {100 * utilisation:.1f}% is more than {100 * window:.0f} points "
                  f"from {100 * common.SLICE_START_UTILISATION:.0f}%")
    target.figure("cc_slice_utilisation_pct", f"{100 * utilisation:.2f}")


sys.exit(common.main("check_targets_utilisation.py", check, ["DATABASE"]))
