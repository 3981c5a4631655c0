# GDS of rossland_esr from its final DEF
import os
import sys

import pya

# Read the DEF with the technology's layer map. The LEF files are given by
# absolute path, because the technology file names them relative to the
# DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Empty every cell that the LEF abstracts made, keeping the vias, and read
# the real cells from the kit's GDS over them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    print(f"Reading {path}")
    layout.read(path)

# Keep only the design's tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"Cells {result.cells()}, of which via cells {vias}")
if vias == 0:
    print("ERROR the layout has no via cells")
    errors += 1

# Write under a temporary name and rename once whole, and only when clean
if errors:
    sys.exit(1)
result.write(out + ".partial.gds")
os.replace(out + ".partial.gds", out)
print(f"Wrote {out}")
