"""Draw the routed GDS of MARKHOR-HPE as a PNG, with the platform's layer colours.

Run under KLayout: klayout -zz -r scripts/routed_picture.py -rd gds=GDS -rd png=PNG [-rd width=800]
"""

import os

import pya

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_PROPERTIES = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyp")

# Signal routing only, one solid colour a layer: the M8 and M9 straps and the
# cell layers would hide it.
COLOURS = {"M2": 0x3050ff, "M3": 0x30c030, "M4": 0xe03030, "M5": 0xe0c020, "M6": 0x20c0e0, "M7": 0xe040e0}

width = int(globals().get("width", "800"))
view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(LAYER_PROPERTIES)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    words = node.name.split()
    shown = len(words) > 4 and words[3] in COLOURS and words[4] == "drawing"
    node.visible = shown
    if shown:
        node.fill_color = COLOURS[words[3]]
        node.frame_color = COLOURS[words[3]]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"routed picture {png}: {width} x {height}")
