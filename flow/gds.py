import os
import sys

import pya

def_file = globals()["def_file"]
out = globals()["out"]
top_name = globals()["top"]
technology = globals()["lyt"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
picture = globals().get("picture", "")

# TECHNOLOGY
# LEF paths are given whole, because the technology file counts its own
# from the folder of the DEF, and a DEF read from elsewhere loses its vias.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(technology), config.map_file)
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")
placed = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
# The cells from LEF hold only pins and obstructions. Each is replaced whole
# by its layout from the kit.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")

# Cells of the kit's files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out)
print(f"gds: {out}, {len(placed)} cell kinds placed, all drawn")

# PICTURE
# Cells, Metal2 and the TopMetal1 straps show the floorplan and the routed
# regions at a scale that keeps the file small.
if picture:
    view = pya.LayoutView()
    view.load_layout(out)
    view.max_hier()
    view.clear_layers()
    shown = [(1, 0xa0a0a0), (10, 0x40a040), (126, 0xd04040)]  # Activ, Metal2, TopMetal1
    for number, color in shown:
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    box = top.bbox()
    width = 900
    view.save_image(picture, width, int(width * box.height() / box.width()))
    print(f"gds: picture {picture}, {os.path.getsize(picture)} bytes")
