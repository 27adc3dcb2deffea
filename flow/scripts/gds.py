# -----------------------------------------------------------------------------
# gds.py
# GDS of a routed level: its DEF in the kit's layers, with each cell's layout
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r gds.py -rd design=NAME -rd def=FILE -rd lefs="..."
#   -rd gds_files="..." -rd tech=KIT.lyt -rd out=FILE [-rd allow_empty=REGEX]
# The kit's technology file gives the DEF layer map; the LEF paths are passed
# in absolute form, so nothing depends on the folder of the DEF.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    print(f"gds.py: no cell {design} in the DEF")
    sys.exit(1)

# The LEF abstracts of the cells are dropped; their layouts come from GDS.
# Vias made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in gds_files.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(layout.cell(design))

pattern = re.compile(globals().get("allow_empty", "") or "^$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if pattern.match(cell.name):
            print(f"gds.py: {cell.name} has no layout of its own (allowed)")
        else:
            print(f"gds.py: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds.py: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)

result.write(out)
print(f"gds.py: wrote {out} with {result.cells()} cells")
