import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

colours = {
    "u_detector": 0xBE0032,
    "u_map_input": 0xDCD300,
    "u_writer": 0x654522,
    "u_group_a": 0xF38400,
    "u_group_b": 0xF99379,
    "u_list_a": 0x604E97,
    "u_list_b": 0xB3446C,
    "u_projector": 0x875692,
    "u_sorter_a": 0x0067A5,
    "u_sorter_b": 0x7FB7E8,
    "u_sweep": 0xF3C300,
    "u_bank_address": 0x000000,
    "u_select_a": 0xE040C0,
    "u_select_b": 0xF0A0E0,
    "u_phase_a": 0x008856,
    "u_phase_b": 0x8DB600,
    "u_checker": 0x00B5B8,
    "u_target": 0x882D17,
    "u_ring": 0x2B3D9A,
    "u_config": 0x5E9C8F,
    "u_reset_core": 0x404040,
    "u_reset_ring": 0x404040,
}
spare_colours = [0x9E0142, 0x3288BD, 0x66C2A5, 0xFDAE61, 0x5E4FA2, 0xABDDA4]

# cells of no unit, by kind, in greys after the units
kind_colours = {
    "registers of no unit": 0x505050,
    "logic of no unit": 0x808080,
    "tie cells": 0xA0A0A0,
    "port buffers": 0x303030,
    "repair buffers": 0xB8B8B8,
    "hold cells": 0xC8C0B0,
    "clock tree": 0xD0D0D0,
    "spare cells": 0xFF0000,
}
# spare cells are drawn last and grown, so that each cluster shows as a red spot
spare_growth = 6
left_out_kinds = {"fill and decap", "antenna diodes"}

# read the placement
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefdef.lef_files += [platform + "/lef/" + macro + ".lef" for macro in macros]
# The LEF macros name FOREIGN cells, and without this setting they are read as empty ghosts.
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_special_routing = draw_straps == "1"
# signal wires would hide the cells
lefdef.produce_routing = False
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
outline = [index for index in design.layer_indexes() if design.get_info(index).name == "OUTLINE"][0]

# each cell's unit or kind, from flow/picture_units.tcl
# The DEF escapes brackets in names, and the layout's properties do not.
unit_of = {}
with open(unit_file) as labels:
    for line in labels:
        name, unit = line.rstrip("\n").split("\t")
        unit_of[name.replace("\\", "")] = unit

# sort cells by unit
units = {}
srams = []
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    master = instance.cell.name
    box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
    if master in macros:
        srams.append((name.replace(".u_macro", ""), box))
        continue
    unit = unit_of.get(name.replace("\\", ""))
    if unit is None:
        raise RuntimeError("no unit or kind for " + name)
    if unit in left_out_kinds:
        continue
    if unit == "spare cells":
        box = box.enlarged(spare_growth * int(round(1 / design.dbu)))
    units.setdefault(unit, []).append(box)
if not units or not srams:
    raise RuntimeError("no placed cells or SRAMs in " + def_file)

# picture layout
picture = pya.Layout()
picture.dbu = design.dbu
cell = picture.create_cell("units")

kinds = [kind for kind in kind_colours if kind in units and kind != "spare cells"]
ordered = kinds + sorted(unit for unit in units if unit not in kind_colours)
if "spare cells" in units:
    ordered.append("spare cells")
layer_of = {}
colour_of = {}
for number, unit in enumerate(ordered):
    layer_of[unit] = picture.layer(number + 1, 0, unit)
    if unit in kind_colours:
        colour_of[unit] = kind_colours[unit]
    elif unit in colours:
        colour_of[unit] = colours[unit]
    else:
        colour_of[unit] = spare_colours[number % len(spare_colours)]
    for box in units.get(unit, []):
        cell.shapes(layer_of[unit]).insert(box)

frame_layer = picture.layer(100, 0, "frames")
for shape in top.shapes(outline).each():
    cell.shapes(frame_layer).insert(shape.polygon)

# supply straps of the block grid, outlined
strap_layer = picture.layer(101, 0, "straps")
if draw_straps == "1":
    for index in design.layer_indexes():
        name = design.get_info(index).name
        if not re.match(r"^(Metal5|TopMetal1)\b", name):
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_path() or shape.is_polygon():
                cell.shapes(strap_layer).insert(shape.polygon)

micron = int(round(1 / design.dbu))
text_size = 36 * micron
for label, box in srams:
    cell.shapes(frame_layer).insert(pya.Polygon(box))
    text = pya.Text(label, pya.Trans(box.center()))
    text.size = text_size
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    cell.shapes(frame_layer).insert(text)

# legend right of the die
die = top.bbox_per_layer(outline)
left = die.right + 120 * micron
row = 64 * micron
swatch = 40 * micron
y = die.top - swatch
for unit in ordered:
    cell.shapes(layer_of[unit]).insert(pya.Box(left, y, left + swatch, y + swatch))
    text = pya.Text("%s (%d)" % (unit, len(units[unit])), pya.Trans(left + swatch + 20 * micron, y + swatch // 2))
    text.size = text_size
    text.valign = pya.VAlign.VAlignCenter
    cell.shapes(frame_layer).insert(text)
    y -= row
notes = ["SRAMs outlined, fill and", "antenna cells left out"]
if draw_straps == "1":
    notes += ["Metal5 and TopMetal1", "straps outlined"]
for line in notes:
    note = pya.Text(line, pya.Trans(left, y + swatch // 2))
    note.size = text_size
    note.valign = pya.VAlign.VAlignCenter
    cell.shapes(frame_layer).insert(note)
    y -= row

# render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for unit in ordered:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (ordered.index(unit) + 1)
    properties.fill_color = colour_of[unit]
    properties.frame_color = colour_of[unit]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
straps = pya.LayerPropertiesNode()
straps.source = "101/0"
straps.frame_color = 0x1F4E9A
straps.fill_color = 0x1F4E9A
straps.dither_pattern = 1
straps.width = 1
view.insert_layer(view.end_layers(), straps)

frames = pya.LayerPropertiesNode()
frames.source = "100/0"
frames.frame_color = 0x000000
frames.fill_color = 0x000000
frames.dither_pattern = 1
frames.width = 2
view.insert_layer(view.end_layers(), frames)

margin = 40 * micron
legend_right = left + 700 * micron
view.zoom_box(pya.Box(die.left - margin, die.bottom - margin, legend_right, die.top + margin).to_dtype(design.dbu))
view.save_image(png_file, 1500, 880)
