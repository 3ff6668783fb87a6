import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

source, components, picture = sys.argv[1], sys.argv[2], sys.argv[3]
picture_width = 900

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

# Decap cells and spare clusters are marked on layers of their own, on top,
# from the DEF's component names.
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu
decap_layer = layout.layer(db.LayerInfo(1000, 0, "decap"))
spare_layer = layout.layer(db.LayerInfo(1001, 0, "spares"))
component = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)")
clusters = {}
with open(components) as lines:
    units = 1000
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if not match:
            continue
        name, master, x, y = match.groups()
        x = float(x) / units
        y = float(y) / units
        if master.startswith("sg13g2_decap_"):
            width = {"sg13g2_decap_8": 3.36, "sg13g2_decap_4": 1.92}[master]
            top.shapes(decap_layer).insert(db.DBox(x, y, x + width, y + 3.78).to_itype(dbu))
        cluster = re.match(r"spare_(\d+)_", name)
        if cluster:
            clusters.setdefault(cluster.group(1), []).append((x, y))
for points in clusters.values():
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    centre_x = (min(xs) + max(xs)) / 2
    centre_y = (min(ys) + max(ys)) / 2
    top.shapes(spare_layer).insert(db.DBox(centre_x - 12, centre_y - 12, centre_x + 12, centre_y + 12).to_itype(dbu))

view.add_missing_layers()
colours = {1000: 0x2ca02c, 1001: 0xd62728}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer in colours:
        properties.visible = True
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
        properties.width = 2
        view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()

box = top.dbbox()
view.save_image(picture, picture_width, int(picture_width * box.height() / box.width()))
