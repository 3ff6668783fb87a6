import os
import sys

import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
width = 900

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, True)
view.load_layer_props(kit + "/libs.tech/klayout/tech/sg13g2.lyp")
view.max_hier()

# routing metal and the macros' outlines, not the cells' inner layers
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 4)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()

box = view.cellview(0).layout().top_cell().dbbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
