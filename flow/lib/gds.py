import os
import sys

import klayout.db as db

top, def_path, tech_path, out_path = sys.argv[1:5]
lef_paths = sys.argv[5].split()
gds_paths = sys.argv[6].split()

# technology with absolute LEF paths, so that vias are found wherever the DEF lies
technology = db.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_paths:
    layout.read(path)

# every instance must have a layout
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top]
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)[:20]))
result.write(out_path)
print(f"{out_path}: {sum(1 for _ in result.each_cell())} cells")
