# Layout picture
import os

import pya

gds = os.environ["PICTURE_GDS"]
image = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

# Load the merged GDS and show every layer
view = pya.LayoutView()
view.load_layout(gds, 0)
if "PICTURE_LYP" in os.environ:
    view.load_layer_props(os.environ["PICTURE_LYP"])
view.max_hier()

# Show only the routing layers, each in a colour of its own
colours = {"20/0": 0x3050ff, "30/0": 0x30c030, "40/0": 0xe0c020, "50/0": 0xe04040,
           "60/0": 0xc040e0, "70/0": 0x40e0e0}
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    source = f"{props.source_layer}/{props.source_datatype}"
    props.visible = source in colours
    if props.visible:
        props.fill_color = colours[source]
        props.frame_color = colours[source]
        props.dither_pattern = 0
        props.transparent = True
    view.set_layer_properties(it, props)
    it.next()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Write the picture at the die's aspect
box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
print(f"layout picture: {gds} -> {image} ({width} x {height})")
view.save_image(image, width, height)
