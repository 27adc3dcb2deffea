# -----------------------------------------------------------------------------
# gds.py
# GDS of a routed level: its DEF in the kit's layers, with each cell's layout
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r gds.py -rd design=NAME -rd def=FILE -rd lefs="..."
#   -rd gds_files="..." -rd tech=KIT.lyt -rd out=FILE [-rd allow_empty=REGEX]
# The kit's technology file gives the DEF layer map; the LEF paths are passed
# in absolute form, so nothing depends on the folder of the DEF.

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# A routed wire can end in a short tail with no extension, as in
# "( 46740 * ) ( 46737 * 0 )": the segment before it ends at 46740 with the
# default extension of half a width, and the tail points back into it.
# The DEF reader joins the two collinear segments into one path that ends
# at 46737 without extension, so the 6 nm of the first segment's extension
# beyond the tail were missing from the GDS (7 places on run top-route-6).
# A tail shorter than the smallest half width of the routing layers (9 nm
# on M1 to M3) lies inside the extension, so it is dropped before the DEF
# is read; the wire then ends at its last full point with its extension,
# which covers the tail.
HALF_WIDTH = 9
point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
tail = re.compile(point + r"(\s+)\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)(?=\s*(?:NEW\b|;|\+))")


dropped = 0


def drop_tail(match):
    global dropped
    x1, y1, space, x2, y2 = match.groups()
    short = False
    if y2 == "*" and x1 != "*" and x2 != "*":
        short = abs(int(x2) - int(x1)) < HALF_WIDTH
    elif x2 == "*" and y1 != "*" and y2 != "*":
        short = abs(int(y2) - int(y1)) < HALF_WIDTH
    if not short:
        return match.group(0)
    dropped += 1
    return match.group(0)[:match.start(3) - match.start(0)]


with open(globals()["def"]) as stream:
    def_text = stream.read()
start = def_text.find("\nNETS ")
if start < 0:
    print("gds.py: no NETS section in the DEF")
    sys.exit(1)
patched_text, tails = tail.subn(drop_tail, def_text[start:])
def_file = out + ".def"
with open(def_file, "w") as stream:
    stream.write(def_text[:start] + patched_text)
del def_text, patched_text
print(f"gds.py: {dropped} of {tails} tails without extension at a wire's end dropped as shorter than {HALF_WIDTH} nm")

layout = pya.Layout()
layout.read(def_file, options)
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
os.remove(def_file)
print(f"gds.py: wrote {out} with {result.cells()} cells")
