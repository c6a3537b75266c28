import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)

# the DEF's own vias are renamed after the level, so that a partition's GDS
# read into the top below can't replace them with vias of the same name
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA") or cell.name.startswith("via"):
        cell.name = f"{top}_{cell.name}"
    else:
        cell.clear()

# cells and partitions from their own layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

# no time stamps, so that an unchanged layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"gds: {out}, {sum(1 for _ in result.each_cell())} cells")
