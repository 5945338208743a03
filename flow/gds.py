# ---------------------------------------------------------------------------
# gds.py  Final GDS from the routed DEF and the kit's layouts
# ---------------------------------------------------------------------------

import glob
import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_path, gds_path = sys.argv[1], sys.argv[2]
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
config.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros
]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)

# Every cell that the top places comes with its layout from the kit, never
# as a LEF outline. Some cells inside the memories are empty in the kit.
top = layout.top_cell()
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit("cells without layout: " + ", ".join(sorted(empty)[:10]))

layout.write(gds_path)
