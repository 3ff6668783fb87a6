import os
import re
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
top = "whithorn_pkf"
macros = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# The technology's LEF paths would count from the DEF's folder, and vias
# from a missing LEF are dropped with only a warning, so every path is given
# in full.
technology = db.Technology()
technology.load(kit + "/libs.tech/klayout/tech/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = kit + "/libs.tech/klayout/tech/sg13g2.map"
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef",
                    kit + "/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
    [kit + "/libs.ref/sg13g2_sram/lef/" + name + ".lef" for name in macros]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(source, options)
top_index = layout.cell(top).cell_index()

# abstracts give way to the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(kit + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for name in macros:
    layout.read(kit + "/libs.ref/sg13g2_sram/gds/" + name + ".gds")

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# The SRAMs hold empty placeholder cells of their bit array.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print("cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("cell %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

streamed.write(target)
print("%s written, %d cells" % (target, streamed.cells()))
