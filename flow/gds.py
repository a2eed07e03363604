import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
definition = os.environ["DEF"]
output = os.environ["GDS"]
lefs = os.environ["LEFS"].split()
cell_layouts = os.environ["CELL_GDS"].split()
black_boxes = re.compile(os.environ.get("BLACK_BOXES", "^$"))

# The platform's technology gives the layer map and datatypes. Its LEF paths are relative to the folder
# of the DEF, so the LEFs are named here with absolute paths instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs]
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# cell layouts
# Each layout file is read over the DEF's cells of the same name, which replaces their LEF geometry.
# A partition's file brings its own standard cells and vias, which are the same as the level's.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
needed = [cell.name for cell in layout.each_cell()
          if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
found = set()
for path in cell_layouts:
    names = db.Layout()
    names.read(path)
    found.update(cell.name for cell in names.each_cell())
    layout.read(path, merge)

# the libraries' other cells are not used
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for name in needed:
    if black_boxes.search(name):
        layout.cell(name).clear()
    elif name not in found:
        missing.append(name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

layout.write(output)
print(f"gds: {output}, {layout.cells()} cells")
