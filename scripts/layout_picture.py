import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# a DEF needs the technology, cell and macro abstracts
options = db.LoadLayoutOptions()
if source.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef",
                        kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
        sorted(glob.glob(kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x*_c2_bm_bist.lef"))
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, options, True)
view.max_hier()
view.add_missing_layers()

# a placed database shows its cell outlines and the TopMetal1 straps, a routed one its metal
shown = sys.argv[4].split(",") if len(sys.argv) > 4 else None
if shown:
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = any(key in properties.source for key in shown)
        view.set_layer_properties(node, properties)
        node.next()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
