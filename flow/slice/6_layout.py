# ==============================================================================
# 6_layout.py
# cc_slice placed layout picture from the DEF
# ==============================================================================

import os
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

build = pathlib.Path(os.environ["BUILD_DIR"])
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
picture = pathlib.Path(sys.argv[2])

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [str(platform / name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()

# Cell and macro outlines, blockages and pins only. The grid and the cell
# internals would cover the placement.
shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(properties.source_name == name or properties.source.startswith(name) for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "true")
view.save_image(str(picture), 1000, 1200)
if not picture.is_file():
    sys.exit(f"6_layout.py: no picture written to {picture}")
