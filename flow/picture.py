import os

import pya

colors = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f, 0xbab0ac]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vbs_tile")
layers = {}
order = []
scale = float(os.environ.get("DBU_PER_UM", "1000")) / 1000

with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, unit, *corners = line.split()
        key = unit if kind == "cell" else kind
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
            order.append(key)
        x1, y1, x2, y2 = (int(int(value) / scale) for value in corners)
        top.shapes(layers[key]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
units = [key for key in order if key not in ("die", "strap", "pin", "tap")]
fixed = {"die": 0x000000, "strap": 0x1f3b73, "pin": 0xd62728, "tap": 0x444444}
for key in ["die"] + units + ["tap", "strap", "pin"]:
    node = pya.LayerPropertiesNode()
    node.source_layer = order.index(key) + 1
    node.source_datatype = 0
    node.source_cellview = 0
    color = fixed.get(key, colors[units.index(key) % len(colors)] if key in units else 0)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if key == "die" else 0
    node.width = 1
    node.name = key
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 720, 720)
print("picture: " + ", ".join(units))
