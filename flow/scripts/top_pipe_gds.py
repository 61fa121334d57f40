# ==============================================================================
# top_pipe_gds.py : partition stream prepared for the top's merge
# ==============================================================================

import re
import sys

import klayout.db as kdb

source, target, top_name = sys.argv[1:4]

layout = kdb.Layout()
layout.read(source)
if layout.cell(top_name) is None:
    sys.exit(f"top_pipe_gds: {source} has no cell {top_name}")

# The merge adds a cell's shapes to any cell of the same name. Via cells are
# renamed, so that the top's vias of the same name stay as they are, and the
# kit's cells are emptied, so that their shapes come once from the kit.
renamed = 0
emptied = 0
for cell in list(layout.each_cell()):
    if cell.name == top_name:
        continue
    if re.search(r"_ASAP7_75t_(R|L|SL)$", cell.name):
        cell.clear()
        emptied += 1
    elif cell.name.startswith("VIA"):
        cell.name = f"{top_name}_{cell.name}"
        renamed += 1

layout.write(target)
print(f"top_pipe_gds: {renamed} via cells renamed, {emptied} kit cells emptied, written to {target}")
