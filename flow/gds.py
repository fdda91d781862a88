#!/usr/bin/env python3
"""Arete-DM GDS merge"""

import os
import re
import sys

import klayout.db as db

top = os.environ["GDS_TOP"]
tech = db.Technology()
tech.load(os.environ["GDS_TECH"])
options = tech.load_layout_options
# The technology's LEF paths count from the DEF's folder, so every LEF is given with its full path.
options.lefdef_config.lef_files = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
options.lefdef_config.macro_resolution_mode = 1

# Read the routed layout
print(f"gds: reading {os.environ['GDS_DEF']}", flush=True)
layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)

# Empty the cell abstracts, keeping the vias, and read the cells' own layouts
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in os.environ["GDS_CELLS"].split():
    print(f"gds: reading {name}", flush=True)
    layout.read(name)

# Keep the design's own tree
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Every cell needs a layout, apart from the SRAM black boxes
black_boxes = re.compile(os.environ.get("GDS_BLACK_BOXES", "^$"))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, no GDS written")

merged.write(os.environ["GDS_OUT"])
print(f"gds: wrote {os.environ['GDS_OUT']} with {merged.cells()} cells")
