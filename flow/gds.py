# Stream the routed DEF with the standard cells' and SRAMs' GDS into one layout
# usage: python3 flow/gds.py ROUTED.def OUTPUT.gds

import os
import sys

import klayout.db as db

routed_def, output = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
]

# DEF with absolute LEF paths, since relative ones would be taken from the DEF's folder
# and the vias would then be lost with only a warning
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.macro_resolution_mode = 2
lefdef.produce_via_geometry = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = db.Layout()
layout.read(routed_def, options)
top = layout.top_cell()

# Cell views from the PDK replace the empty masters
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, cells)

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit("gds: no layout for " + ", ".join(sorted(empty)))

# Block pins: the PDK's LVS deck reads pin shapes on datatype 2 and their names on 25, and the
# DRC deck wants the metal drawn on 0. Whatever the layer map left out is copied over.
pins = 0
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 2 or top.shapes(layer_index).is_empty():
        continue
    drawing = layout.layer(info.layer, 0)
    text = layout.layer(info.layer, 25)
    shapes = db.Region(top.shapes(layer_index))
    pins += shapes.count()
    missing = shapes - db.Region(top.shapes(drawing))
    copied += missing.count()
    top.shapes(drawing).insert(missing)
    labelled = {shape.text.string for shape in top.shapes(text).each(db.Shapes.STexts)}
    for shape in list(top.shapes(layer_index).each(db.Shapes.STexts)):
        if shape.text.string not in labelled:
            top.shapes(text).insert(shape.text)
        top.shapes(layer_index).erase(shape)

used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used:
        layout.delete_cell(index)

os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output)
print(f"gds: {output}, top {top.name}, {len(used)} cells, {pins} pin shapes, {copied} copied to drawing")
