# ==============================================================================
# check_targets_channels.py
# Channel heights between the slice rows of cc_top
# ==============================================================================
# Run inside OpenROAD: openroad -no_init -exit -python check_targets_channels.py DATABASE

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets_common as common


def check(target, path):
    block = common.open_block(path, designs=("cc_top",))
    settings = common.read_settings("cc_top")
    slice_name = common.setting(settings, "slice_name")
    slice_count = common.setting(settings, "slice_count", int)
    row_count = common.setting(settings, "row_count", int)
    planned = common.setting(settings, "row_channel", float)
    dbu = block.getDbUnitsPerMicron()

    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == slice_name]
    if len(slices) != slice_count:
        raise common.InputError(f"{len(slices)} instances of {slice_name}, expected {slice_count}")

    # Rows by lower edge
    rows = {}
    for inst in slices:
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append(box)
    target.expect(len(rows) == row_count, f"{len(rows)} slice rows, expected {row_count}")

    edges = sorted((low, max(box.yMax() for box in boxes)) for low, boxes in rows.items())
    channels = []
    for (low, high), (next_low, _) in zip(edges, edges[1:]):
        channel = (next_low - high) / dbu
        channels.append(channel)
        print(f"channel at y {high / dbu:8.3f} um: {channel:.3f} um")
        target.expect(channel > 0, f"rows at y {low / dbu:.3f} and {next_low / dbu:.3f} um overlap")
        target.expect(channel <= common.ROW_CHANNEL_LIMIT_UM,
                      f"channel at y {high / dbu:.3f} um is {channel:.3f} um, "
                      f"above {common.ROW_CHANNEL_LIMIT_UM} um")
    if not channels:
        raise common.InputError("fewer than two slice rows")

    print(f"planned channel (row_channel) {planned} um, limit {common.ROW_CHANNEL_LIMIT_UM} um")
    target.figure("cc_top_row_channel_max_um", f"{max(channels):.3f}")


sys.exit(common.main("check_targets_channels.py", check, ["DATABASE"]))
