"""Pictures of a routed level: the routing, and the clock nets alone.

klayout -zz -rd def_file=6_final.def -rd png_file=X.png -rd clock_png=Y.png -r routed_image.py
"""
import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("EXTRA_LEFS", "").split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_lef_labels = False
config.net_property_name = "NET"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
width = int(os.environ.get("IMAGE_WIDTH", "900"))

routing = ["M2", "M3", "M4", "M5", "M6", "M7"]
colors = {"M2": 0x3060c0, "M3": 0x30a060, "M4": 0xc09020, "M5": 0xa040a0, "M6": 0xc04040, "M7": 0x208080}

# clock nets, copied onto a layer of their own
clock_layer = layout.layer(pya.LayerInfo(1100, 0, "CLOCK"))
clock_shapes = 0
for info in layout.layer_infos():
    if info.name not in routing:
        continue
    source = layout.layer(info)
    for shape in top.shapes(source).each():
        net = shape.property("NET")
        if net is not None and (str(net).startswith("clk") or "clock" in str(net) or str(net).startswith("clknet")):
            top.shapes(clock_layer).insert(shape)
            clock_shapes += 1
if clock_shapes == 0:
    raise SystemExit("routed_image: no clock net shapes in " + def_file)


view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)


def picture(shown, path):
    view.clear_layers()
    for info in layout.layer_infos():
        if info.name not in shown:
            continue
        color, pattern = shown[info.name]
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(width * box.height() / box.width())
    view.save_image(path, width, max(height, 100))


routed = {"OUTLINE": (0xf0f0f0, 0)}
for name in routing:
    routed[name] = (colors[name], 1)
picture(routed, png_file)
picture({"OUTLINE": (0xe8e8e8, 0), "M1": (0xd0d0d0, 0), "CLOCK": (0xd02020, 0)}, clock_png)
print(f"routed_image: {clock_shapes} clock shapes, {png_file}, {clock_png}")
