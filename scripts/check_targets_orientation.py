# ==============================================================================
# check_targets_orientation.py
# Macro orientations of cc_slice or cc_top
# ==============================================================================
# Run inside OpenROAD: openroad -no_init -exit -python check_targets_orientation.py DATABASE

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets_common as common


def check_slice(target, block):
    settings = common.read_settings("cc_slice")
    wanted = common.setting(settings, "macro_orientation")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise common.InputError("the slice has no macros")
    wrong = 0
    for inst in macros:
        if not target.expect(inst.getOrient() == wanted, f"{inst.getName()} is {inst.getOrient()}, not {wanted}"):
            wrong += 1
    print(f"cc_slice: {len(macros)} macros, {wanted} wanted")
    target.figure("cc_slice_macros_misoriented", wrong)


# Slice 2 * row is the west one of its row and stands as laid out (R0). Its
# east partner 2 * row + 1 is the mirror image (MY).
def check_top(target, block):
    settings = common.read_settings("cc_top")
    slice_name = common.setting(settings, "slice_name")
    slice_count = common.setting(settings, "slice_count", int)
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2

    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == slice_name]
    if len(slices) != slice_count:
        raise common.InputError(f"{len(slices)} instances of {slice_name}, expected {slice_count}")
    wrong = 0
    for inst in sorted(slices, key=lambda inst: inst.getName()):
        match = re.fullmatch(r"u_slice(\d+)", inst.getName())
        if not match:
            raise common.InputError(f"slice instance {inst.getName()} is not named u_sliceN")
        east = int(match.group(1)) % 2 == 1
        box = inst.getBBox()
        target.expect(box.xMin() >= middle if east else box.xMax() <= middle,
                      f"{inst.getName()} is not in the {'east' if east else 'west'} column")
        wanted = "MY" if east else "R0"
        if not target.expect(inst.getOrient() == wanted, f"{inst.getName()} is {inst.getOrient()}, not {wanted}"):
            wrong += 1
    print(f"cc_top: {len(slices)} slices, west R0 and east MY")
    target.figure("cc_top_slices_misoriented", wrong)


def check(target, path):
    block = common.open_block(path)
    if block.getName() == "cc_slice":
        check_slice(target, block)
    else:
        check_top(target, block)


sys.exit(common.main("check_targets_orientation.py", check, ["DATABASE"]))
