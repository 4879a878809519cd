"""Picture of the placed tile: cells, bit-slice registers by slice, straps and pins.

klayout -zz -rd def_file=X.def -rd slot_file=bit_slices.tsv -rd png_file=X.png -r image.py
"""
import os

import pya as db
import pya as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_lef_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Scripted registers on two layers of their own, even and odd slices, so
# that the bands show.
dbu = layout.dbu
slice_layers = [layout.layer(db.LayerInfo(1000, 0, "SLICE_EVEN")),
                layout.layer(db.LayerInfo(1001, 0, "SLICE_ODD"))]
with open(slot_file) as table:
    for line in table:
        if line.startswith("#") or line.startswith("instance"):
            continue
        name, slice_number, x, y, orient = line.rstrip("\n").split("\t")
        left = int(round(float(x) / dbu))
        bottom = int(round(float(y) / dbu))
        box = db.Box(left, bottom, left + int(round(1.35 / dbu)), bottom + int(round(0.27 / dbu)))
        top.shapes(slice_layers[int(slice_number) % 2]).insert(box)

shown = {
    "OUTLINE": (0xf0f0f0, 0),
    "M1": (0xb8b8b8, 0),
    "SLICE_EVEN": (0x2060c0, 0),
    "SLICE_ODD": (0xd08020, 0),
    "M5": (0x60a060, 1),
    "M6": (0x60a060, 1),
    "M5.PIN": (0xd02020, 0),
}
view.clear_layers()
for info in layout.layer_infos():
    if info.name not in shown:
        continue
    color, pattern = shown[info.name]
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    props.fill_color = color
    props.frame_color = color if info.name != "OUTLINE" else 0xd8d8d8
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

# The die's outline is the frame, so nothing drawn outside it widens the view.
view.max_hier()
box = top.bbox_per_layer(layout.find_layer(db.LayerInfo("OUTLINE")))
view.zoom_box(box.to_dtype(dbu))
width = 800
height = int(round(width * box.height() / box.width())) + 20
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
