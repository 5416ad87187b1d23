# -----------------------------------------------------------------------------
# gds_block_cells.py
# Block GDS for merging, without the library cells
# -----------------------------------------------------------------------------

import sys

import klayout.db as db

# The top's GDS step reads the kit's GDS and then the block's into one
# layout, and KLayout adds a cell's shapes to any cell of the same name that
# is already there. A block GDS that holds its own copy of each library cell
# therefore lays every library cell down twice, and its via cells land on
# the top's vias of the same name. This copy keeps the block's layout as it
# is, leaves each cell that a library GDS defines empty, so the kit's copy
# alone is merged, and prefixes the block's other cells with its name.

block_path, block_name, out_path = sys.argv[1], sys.argv[2], sys.argv[3]
library_paths = sys.argv[4:]

# A GDS in the list that holds the block is no library.
library_cells = set()
for path in library_paths:
    library = db.Layout()
    library.read(path)
    if not library.has_cell(block_name):
        library_cells.update(cell.name for cell in library.each_cell())
if not library_cells:
    sys.exit(f"GDS BLOCK FAIL: no library cell read from {' '.join(library_paths)}")

layout = db.Layout()
layout.read(block_path)
if not layout.has_cell(block_name):
    sys.exit(f"GDS BLOCK FAIL: {block_path} has no cell {block_name}")

# Library cells emptied, own cells renamed
emptied = 0
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name in library_cells:
        cell.clear()
        emptied += 1
    elif cell.name != block_name:
        cell.name = f"{block_name}_{cell.name}"
        renamed += 1

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_path, options)
print(f"{out_path}: {emptied} library cells left empty, {renamed} cells of {block_name} renamed")
