import os

import klayout.lay as lay

# metal layers of the kit's GDS map, drawn only
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
shown = set(os.environ.get("LAYERS", "M2 M3 M4 M5").split())

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LYP"])
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    props.visible = METALS.get(props.source_layer) in shown and props.source_datatype == 0
    view.set_layer_properties(iterator, props)
    iterator.next()
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("WIDTH", "900"))
view.save_image(os.environ["IMAGE"], width, int(width * float(os.environ.get("ASPECT", "1"))))
