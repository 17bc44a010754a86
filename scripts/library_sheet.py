# A sheet of every cell of the kit's cell libraries, for the own metal rules deck
#
# klayout -b -r scripts/library_sheet.py -rd libraries="A.gds B.gds" -rd gds=OUT.gds
#
# Places each top cell of each library once, 2 um from its neighbours, in a
# top cell named library, so that rules/metal.drc judges the cells alone,
# without the block's vias, rails or neighbours. Writes OUT.gds.

import pya

paths = globals()["libraries"].split()
output = globals()["gds"]
if not paths:
    raise RuntimeError("library_sheet: no library given")

sheet = pya.Layout()
sheet.dbu = 0.00025
top = sheet.create_cell("library")
x = 0.0
y = 0.0
row_height = 0.0
placed = 0
for path in paths:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - sheet.dbu) > 1e-12:
        raise RuntimeError(f"library_sheet: {path} has a database unit of {library.dbu} um")
    for cell in library.top_cells():
        target = sheet.create_cell(cell.name)
        target.copy_tree(cell)
        box = target.dbbox()
        top.insert(pya.DCellInstArray(target.cell_index(), pya.DTrans(x - box.left, y - box.bottom)))
        x += box.width() + 2.0
        row_height = max(row_height, box.height())
        placed += 1
        if x > 200.0:
            x = 0.0
            y += row_height + 2.0
            row_height = 0.0
if not placed:
    raise RuntimeError("library_sheet: the libraries hold no cell")
sheet.write(output)
print(f"library_sheet: {placed} cells from {len(paths)} libraries in {output}")
