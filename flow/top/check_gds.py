# ==============================================================================
# check_gds.py
# cc_top stream checks: vias, slices, cell contents
# ==============================================================================

"""Check a streamed cc_top GDS.

    $PYTHON_EXE flow/top/check_gds.py GDS [--slice-empty-ok]

Fails on a missing or unreadable file, a top cell other than the design, a
via layer without shapes, a slice count other than the setting, or a cell
without shapes. With --slice-empty-ok the slice cell may be empty, for a
stream made before the slice has its own GDS. The kit's fakeram SRAMs have
no layout and may be empty.
"""

import pathlib
import re
import sys

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from flow_settings import SettingsError, read_settings

SETTINGS = pathlib.Path(__file__).resolve().parent / "settings.tcl"

# GDS layer numbers of the platform's layer map
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
SIGNAL_LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

# The kit ships no layout for its fakeram SRAMs, so they stream empty.
NO_LAYOUT = re.compile(r"fakeram_\w+$")


def count_shapes(layout, cell, layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    args = sys.argv[1:]
    slice_empty_ok = "--slice-empty-ok" in args
    paths = [arg for arg in args if not arg.startswith("--")]
    if len(paths) != 1 or len(args) - len(paths) > int(slice_empty_ok):
        raise SystemExit("usage: check_gds.py GDS [--slice-empty-ok]")
    path = pathlib.Path(paths[0])
    if not path.is_file():
        raise SystemExit(f"check_gds.py: no file {path}")

    try:
        settings = read_settings(SETTINGS)
    except SettingsError as error:
        raise SystemExit(f"check_gds.py: {error}")
    for key in ("design_name", "slice_name", "slice_count"):
        if key not in settings:
            raise SystemExit(f"check_gds.py: {SETTINGS}: no setting {key}")
    design = settings["design_name"]
    slice_name = settings["slice_name"]
    slice_count = int(settings["slice_count"])

    layout = kdb.Layout()
    layout.read(str(path))
    failures = []

    def expect(condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    expect(tops == [design], f"top cells {tops}, expected [{design}]")
    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"check_gds.py: {path}: no cell {design}")

    # Vias and routing
    for name, layer in VIA_LAYERS.items():
        count = count_shapes(layout, top, layer)
        expect(count > 0, f"{name} ({layer}/0): {count} shapes")
    for name, layer in SIGNAL_LAYERS.items():
        index = layout.find_layer(layer, 0)
        count = 0 if index is None else top.shapes(index).size()
        expect(count > 0, f"{name} ({layer}/0) wires in {design}: {count}")

    # Slices
    slice_cell = layout.cell(slice_name)
    placed = 0
    if slice_cell is not None:
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == slice_cell.cell_index())
    expect(placed == slice_count, f"{slice_name} placed {placed} times, expected {slice_count}")
    if slice_cell is not None and not slice_empty_ok:
        expect(not slice_cell.is_empty(), f"{slice_name} has shapes")

    # Every other cell must have come with its layout
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not (slice_empty_ok and cell.name == slice_name))
    no_layout = [name for name in empty if NO_LAYOUT.match(name)]
    if no_layout:
        print(f"NOTE empty without a layout in the kit: {' '.join(no_layout)}")
    empty = [name for name in empty if name not in no_layout]
    expect(not empty, f"cells without shapes: {len(empty)} {' '.join(empty[:10])}")

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
