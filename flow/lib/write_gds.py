# GDS OF A LEVEL
# klayout -zz -r with FLOW_BLOCK, FLOW_RESULTS and, at the top, FLOW_LANE_GDS set. The final
# DEF is read against the LEF views, every cell's abstract is then replaced by its layout from
# the kit (cells and SRAMs) or from the lane's own GDS, and the level is written alone.
import os
import sys

import pya

block = os.environ["FLOW_BLOCK"]
results = os.environ["FLOW_RESULTS"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def kit_view(kind, name):
    copy = os.path.join(platform, kind, name)
    return copy if os.path.exists(copy) else os.path.join(srams, kind, name)


# VIEWS
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [kit_view("lef", macro + ".lef") for macro in macros]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
layouts += [kit_view("gds", macro + ".gds") for macro in macros]
if block == "shorebird_prach":
    lefs.append(os.path.join(os.environ["FLOW_LANE_VIEWS"], "prach_lane.lef"))
    layouts.append(os.environ["FLOW_LANE_GDS"])

# DEF
# Paths are absolute, because the technology file's LEF paths would count from the DEF's folder.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.cell(block)

# CELL LAYOUTS
# Abstracts are emptied so that each cell takes the shapes of its layout alone.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") and cell.name != "sg13g2_fill_1":
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(set(missing))))
    sys.exit(1)

# The level is written alone, without the other cells of the libraries.
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(block).copy_tree(top)
out.write(os.path.join(results, "final.gds"))
print("wrote " + os.path.join(results, "final.gds"))
