# klayout -zz -r scripts/stream_gds.py -rd design=NAME -rd def_file=DEF -rd lefs="..." -rd gds="..." -rd out=GDS
#   [-rd allow_empty=REGEX]
import os
import re
import sys

import pya

# DEF WITH THE KIT'S LAYER MAP
technology = pya.Technology()
technology.load(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# CELL GDS
# The cells that the DEF read from the LEFs are emptied and filled again from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no GDS")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

result.write(out)
print(f"{out}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
