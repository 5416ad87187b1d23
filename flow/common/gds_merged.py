# -----------------------------------------------------------------------------
# gds_merged.py
# Checks that a top GDS holds a block's layout and each library cell once
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_counts(layout, cell):
    counts = []
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            counts.append((info.layer, info.datatype, count))
    return tuple(sorted(counts))


# The block's own cells reach the top under its name as a prefix, so that
# they never land on a top cell of the same name (gds_block_cells.py).
def own_name(name, block_name):
    prefix = f"{block_name}_"
    return name[len(prefix):] if name.startswith(prefix) else name


def instance_counts(cell, block_name):
    instances = {}
    for instance in cell.each_inst():
        name = own_name(instance.cell.name, block_name)
        instances[name] = instances.get(name, 0) + instance.size()
    return tuple(sorted(instances.items()))


def fail(message):
    sys.exit(f"GDS MERGE FAIL: {message}")


top_path, block_path, block_name, expected = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
library_paths = sys.argv[5:]
top = load(top_path)
block = load(block_path)

# ===== Placements of the block ================================================

if not top.has_cell(block_name):
    fail(f"{top_path} has no cell {block_name}")
merged = top.cell(block_name)
placed = sum(instance.size() for instance in top.top_cell().each_inst() if instance.cell.name == block_name)
if placed != expected:
    fail(f"{block_name} placed {placed} times in {top_path}, {expected} expected")

# ===== Block cell against its own GDS =========================================

own = block.cell(block_name) if block.has_cell(block_name) else block.top_cell()
merged_row = (shape_counts(top, merged), instance_counts(merged, block_name))
own_row = (shape_counts(block, own), instance_counts(own, block_name))
if merged_row != own_row:
    print(f"  top GDS:   {merged_row[0][:4]} {merged_row[1][:4]}")
    print(f"  block GDS: {own_row[0][:4]} {own_row[1][:4]}")
    fail(f"{block_name} in {top_path} differs from {block_path} in its shapes or instances")

# ===== Library cells against the kit ==========================================

# Every cell of the top that a library GDS defines must hold exactly the
# library's shapes, so a second copy merged from the block shows as a
# double count. A GDS in the list that holds the block is no library.
library = {}
for path in library_paths:
    layout = load(path)
    if layout.has_cell(block_name):
        continue
    for cell in layout.each_cell():
        library[cell.name] = (shape_counts(layout, cell), path)
if not library:
    fail(f"no library cell read from {' '.join(library_paths)}")

differing = []
checked = 0
for cell in top.each_cell():
    if cell.name not in library:
        continue
    checked += 1
    counts, path = library[cell.name]
    if shape_counts(top, cell) != counts:
        differing.append((cell.name, sum(count for _, _, count in shape_counts(top, cell)),
                          sum(count for _, _, count in counts), os.path.basename(path)))
for name, merged_shapes, library_shapes, path in sorted(differing)[:10]:
    print(f"  {name}: {merged_shapes} shapes in the top, {library_shapes} in {path}")
if differing:
    fail(f"{len(differing)} of {checked} library cells in {top_path} differ from their library GDS")

# ===== The block's other cells ================================================

# Via cells and any other cell of the block's own must arrive as they are,
# and no top cell of the same name may have taken their shapes.
others = 0
for cell in block.each_cell():
    if cell.cell_index() == own.cell_index() or cell.name in library:
        continue
    others += 1
    renamed = f"{block_name}_{cell.name}"
    if not top.has_cell(renamed):
        fail(f"{top_path} has no cell {renamed} for the block's {cell.name}")
    if shape_counts(top, top.cell(renamed)) != shape_counts(block, cell):
        fail(f"{renamed} in {top_path} differs from {cell.name} in {block_path}")

shapes = sum(count for _, _, count in merged_row[0])
instances = sum(count for _, count in merged_row[1])
print(f"GDS MERGE PASS: {block_name} placed {placed} times, its {shapes} shapes and {instances} instances "
      f"equal to {block_path}; {checked} library cells equal to their library GDS; "
      f"{others} other cells of {block_name} as in its GDS")
