# GDS from the final DEF, with the kit's LEF, GDS and layer map read where they lie
import os
import re
import sys

import pya

platform = os.path.abspath(platform)
sram = os.path.abspath(sram)
sram_cell = "RM_IHPSG13_2P_256x32_c2_bm_bist"

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
# The .lyt names its LEFs and map relative to the DEF's folder, and a DEF read from elsewhere
# silently loses its vias, so every path is given whole here.
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", sram_cell + ".lef"),
]

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top_index = layout.cell("urx").cell_index()

# Cell views from the LEF give way to the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in (os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(sram, "gds", sram_cell + ".gds")):
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell("urx")
top.copy_tree(layout.cell("urx"))

# Every cell must have a layout, except the SRAM's empty bit-cell helpers
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print("ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != "urx" and cell.parent_cells() == 0:
        print("ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)
result.write(out)
print("wrote %s" % out)
