import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = platform + "/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefdef.lef_files += [platform + "/lef/" + macro + ".lef" for macro in macros]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell abstracts give way to the kit's drawn cells, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in [platform + "/gds/sg13g2_stdcell.gds"] + [platform + "/gds/" + macro + ".gds" for macro in macros]:
    layout.read(gds)

# placeholder cells of the SRAM libraries are empty by design
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and "BITKIT_16x2" not in cell.name
]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)
