"""Picture of the placed top: cells, macros, blockages and the M5 pins."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

# The DEF names the tile and SRAM masters, so their LEFs go in with the kit's.
options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["EXTRA_LEFS"].split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)

# cells and macros as outlines, pins, blockages and the M9 straps
layout = view.cellview(index).layout()
shown = {
    "M4.OBS": (0xc8d8f0, 0),
    "OUTLINE": (0x303030, 1),
    "PLACEMENT_BLK": (0x20a020, 5),
    "M5.PIN": (0xd02020, 0),
}
view.clear_layers()
for info in layout.layer_infos():
    if info.name not in shown:
        continue
    color, pattern = shown[info.name]
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = view.cellview(index).cell.bbox()
width = 800
height = int(round(width * box.height() / box.width())) + 20
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
