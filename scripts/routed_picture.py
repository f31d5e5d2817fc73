# ============================================================================
# routed_picture.py    routed wiring of a block, one colour per metal layer
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/routed_picture.py DEF PNG [WIDTH_PX [X0 Y0 X1 Y1]]
# Draws the routed wires and vias of DEF (M1 to M7 and V1 to V6, signal,
# clock and supply) in a colour per layer, over the outlines of the macros,
# within the window X0 Y0 X1 Y1 in um (default: the whole die). Cells and
# their fill are left out: only the wiring layers of the top cell and the
# macros' outlines are shown. The legend gives the layer colours.

import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [
    ("M1", "#a0a0a0"), ("M2", "#1f77b4"), ("M3", "#d62728"), ("M4", "#2ca02c"),
    ("M5", "#ff7f0e"), ("M6", "#9467bd"), ("M7", "#8c564b"),
    ("V1", "#505050"), ("V2", "#505050"), ("V3", "#505050"), ("V4", "#505050"),
    ("V5", "#505050"), ("V6", "#505050"),
]


def fail(text):
    print(f"routed_picture: {text}")
    sys.exit(1)


if len(sys.argv) not in (3, 4, 8):
    fail("usage: routed_picture.py DEF PNG [WIDTH_PX [X0 Y0 X1 Y1]]")
def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
try:
    layout.read(def_path, options)
except RuntimeError as error:
    fail(f"cannot read {def_path}: {error}")
top = layout.top_cell()

# The picture's own layout: the top cell's wiring, flattened copies of no
# cell, and a box for each macro
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("ROUTED")
if len(sys.argv) == 8:
    x0, y0, x1, y1 = (float(word) for word in sys.argv[4:8])
    area = db.DBox(x0, y0, x1, y1)
else:
    area = top.dbbox()
window = db.Region(area.to_itype(layout.dbu))

# Each layer's wiring of the top cell, clipped to the window
indices = {}
wires = 0
for name, _ in COLOURS:
    source = layout.find_layer(name)
    target = picture.layer(len(indices) + 1, 0)
    indices[name] = target
    if source is not None:
        clipped = db.Region(top.shapes(source)) & window
        cell.shapes(target).insert(clipped)
        if name.startswith("M"):
            wires += clipped.count()
macro_layer = picture.layer(100, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile"):
        cell.shapes(macro_layer).insert(db.Region(instance.bbox()) & window)
if wires == 0:
    fail(f"no wiring found in {def_path} inside {area}")
# A legend band above the window: a swatch and the name of each metal layer,
# and the window's corners
band = area.height() * 0.08
text_layer = picture.layer(101, 0)
metals = [(name, colour) for name, colour in COLOURS if name.startswith("M")]
step = area.width() / (len(metals) + 4)
for index, (name, _) in enumerate(metals):
    x = area.left + (index + 0.3) * step
    y = area.top + band / 2
    cell.shapes(indices[name]).insert(db.DBox(x, y - band * 0.25, x + step * 0.25, y + band * 0.25))
    cell.shapes(text_layer).insert(db.DText(name, db.DTrans(db.DVector(x + step * 0.32, y))))
cell.shapes(text_layer).insert(db.DText(
    f"x {area.left:.1f}-{area.right:.1f} y {area.bottom:.1f}-{area.top:.1f}",
    db.DTrans(db.DVector(area.left + (len(metals) + 0.3) * step, area.top + band / 2))))
area = db.DBox(area.left, area.bottom, area.right, area.top + band)
height = round(width * area.height() / area.width())

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, colour in COLOURS:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(indices).index(name) + 1}/0@1"
    node.fill_color = int(colour.lstrip("#"), 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0@1"
node.fill_color = 0xffffff
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.begin_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "101/0@1"
node.fill_color = 0x000000
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "3")
view.max_hier()
view.save_image_with_options(png_path, width, height, 0, 3, 1.0 / 3.0, area, False)
print(f"routed_picture: {wires} wire shapes, window {area}, wrote {png_path} ({width} x {height} px); "
      + ", ".join(f"{name} {colour}" for name, colour in COLOURS if name.startswith("M")))
