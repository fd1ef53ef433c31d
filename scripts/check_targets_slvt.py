# ==============================================================================
# check_targets_slvt.py
# SLVT share of the standard cells of one level
# ==============================================================================
# Run inside OpenROAD: openroad -no_init -exit -python check_targets_slvt.py DATABASE

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets_common as common


def check(target, path):
    block = common.open_block(path)
    design = block.getName()

    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not common.is_standard_cell(master):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise common.InputError(f"{path} has no standard cells")

    share = slvt / cells
    print(f"{design}: {slvt} SLVT of {cells} standard cells, fill, decap and taps left out")
    target.expect(share <= common.SLVT_SHARE_LIMIT,
                  f"SLVT share {100 * share:.1f}% is above {100 * common.SLVT_SHARE_LIMIT:.0f}%")
    target.figure(f"{design}_slvt_pct", f"{100 * share:.2f}")


sys.exit(common.main("check_targets_slvt.py", check, ["DATABASE"]))
