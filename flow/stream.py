# GDS from the final DEF, with the kit's cell layouts merged in
#
# klayout -zz -r flow/stream.py -rd platform=PLATFORM_DIR -rd def=DEF -rd gds=GDS

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402

platform = globals()["platform"]
source = globals()["def"]
target = globals()["gds"]

layout = pya.Layout()
layout.read(source, kit.load_options(platform))

top = layout.top_cell()
if top is None or top.name != "minicoy_ice":
    sys.exit(f"stream: the DEF gives top cell {top.name if top else None}, not minicoy_ice")

# The fakeram macros have no layout in the kit. They stay as empty cells, and
# their LEF is their abstract.
missing = []
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()
    elif cell.cell_index() != top.cell_index() and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, first {sorted(missing)[0]}")

layout.write(target)
print(f"stream: {target}, {layout.cells()} cells")
