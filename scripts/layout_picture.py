# ============================================================================
# layout_picture.py    PNG picture of a placed or routed block
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [WIDTH_PX]
# The LEF views are the kit's technology and cell LEFs and the two macro LEFs.

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Views
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

# Picture
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / max(box.width(), 1e-3))
view.save_image(png_path, width, height)
