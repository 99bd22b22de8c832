# ----------------------------------------------------------------------------
# stream.py
# Layout GDS from the final DEF and the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# The technology names its layer map relative to itself, not to the DEF
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), map_file)

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

# Cells from the DEF come as empty shells; each kit layout fills its own
for path in gds.split():
    layout.read(path)

# Shells that a kit layout didn't fill are faults, but for the memories'
# bit-kit cells, which the kit's own layouts leave empty
allowed = re.compile(allow_empty) if "allow_empty" in globals() else None
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA") and
         cell.cell_index() != top_cell.cell_index() and not (allowed and allowed.fullmatch(cell.name))]
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"wrote {out}: {len(empty)} empty cells {' '.join(sorted(empty)[:10])}")
sys.exit(1 if empty else 0)
