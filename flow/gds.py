# ==========================================================================
# gds.py  Final DEF with the cells' and SRAMs' layouts as one GDS
# ==========================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sizes = os.environ.get("SRAM_SIZES", "256x64 256x48 256x32").split()

# ---- Reading the DEF ------------------------------------------------------

# The technology's LEF and map files count from the DEF's folder, where the
# vias would be lost with only a warning, so they are given with full paths.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram_dir, "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in sizes]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# ---- Cell layouts ---------------------------------------------------------

# The LEF abstracts are emptied and the drawn cells read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for size in sizes:
    layout.read(os.path.join(sram_dir, "gds", f"RM_IHPSG13_1P_{size}_c2_bm_bist.gds"))

# ---- Top cell alone -------------------------------------------------------

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# The SRAMs' bit-cell kit holds a few cells that are empty by design.
empty_by_design = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_by_design.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

final.write(gds_file)
print(f"gds: {gds_file}, {final.cells()} cells, {errors} faults")
sys.exit(1 if errors else 0)
