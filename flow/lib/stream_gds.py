# GDS from the final DEF

import os
import re

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = pdk + "/libs.ref"
srams = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

# Read the DEF with the platform's layer map
# The LEF paths are given absolute, because KLayout counts relative ones from the DEF's folder and would drop the
# signal vias with only a warning.
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    kit + "/sg13g2_sram/lef/" + name + ".lef" for name in srams
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print("stream_gds: read " + def_file)

# Replace the LEF abstracts by the kit's cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [kit + "/sg13g2_sram/gds/" + name + ".gds" for name in srams]:
    layout.read(gds)

# Keep the design's tree alone and check that every cell has a layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# The SRAM layouts hold a few bit-cell frames with no shapes of their own, as the platform's GDS_ALLOW_EMPTY says.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
print("stream_gds: %d cells, %d empty, %d orphans" % (result.cells(), len(empty), len(orphans)))
for name in empty + orphans:
    print("stream_gds: missing or orphan cell " + name)
if empty or orphans:
    raise SystemExit(1)

result.write(gds_file)
print("stream_gds: wrote " + gds_file)
