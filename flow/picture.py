import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False

# the supply stripes would hide the cells
lefdef.produce_special_routing = False
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefdef.lef_files += [platform + "/lef/" + macro + ".lef" for macro in macros]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 600)
