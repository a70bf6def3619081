"""Stream out a routed DEF as GDS, with the cells' own layouts merged in."""

import os
import re
import sys

import klayout.db as db

def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

# Layer map and DEF options of the kit
# The LEF files are given with full paths, because the kit's technology file names them relative to the
# folder of the DEF.
technology = db.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

# Routed design, with every cell as an empty placeholder
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

# Cell layouts
# Reading a GDS into the layout fills the placeholders of the same name.
for gds in gds_files:
    layout.read(gds)

# Cells that stayed empty
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        if not any(re.fullmatch(pattern, cell.name) for pattern in allow_empty):
            missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() not in used:
        cell.prune_cell()

layout.write(gds_file)
print(f"wrote {gds_file}: {len(used) - 1} cells, {len(placeholders)} placed from the DEF")
