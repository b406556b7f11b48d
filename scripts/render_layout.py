# ==============================================================================
# render_layout.py
# Layout picture of a DEF for the README
# ==============================================================================

# Run as: klayout -b -r scripts/render_layout.py -rd src=FILE.def -rd dst=FILE.png
import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram_256x64.lef",
    platform + "/lef/fakeram7_128x64.lef",
]
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(src, options, True)
view.max_hier()

# Implants, lower metals and cuts cover the whole core at this scale, so
# they are cleared and only the outlines, blockages, macro obstructions and
# M5 to M7 remain.
shown = {"OUTLINE", "PLACEMENT_BLK", "M4.OBS", "M5", "M6", "M7"}
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    if layout.get_info(index).name not in shown:
        layout.clear_layer(index)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(dst, 640, 480)
