import glob
import os
import re
import sys

import pya

# names given with klayout -rd
design_def = globals()["def"]
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEF relative to where it was written, so the
# whole list is given here with full paths, or the vias would be lost.
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in empty.split("|")]
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]

layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# the cells keep only their names from the LEF, and take their layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
gds_files = sorted(glob.glob(os.path.join(gds_dir, "*.gds")))

# A block's GDS holds the vias of its own DEF. Reading it would merge each one
# into a via of this DEF with the same name and other shapes, so this
# layout's vias of such names are renamed first.
block_names = set()
for gds in gds_files:
    names = pya.Layout()
    names.read(gds)
    block_names.update(cell.name for cell in names.each_cell())
for cell in layout.each_cell():
    if cell.name.startswith("VIA") and cell.name in block_names:
        old = cell.name
        cell.name = f"{old}_{top}"
        print(f"via {old} renamed {cell.name}, since a GDS holds a cell of that name")
for gds in gds_files:
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty)
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)
stream.write(out)
print(f"wrote {out} with {stream.cells()} cells")
