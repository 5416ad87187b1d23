# -----------------------------------------------------------------------------
# gds_merged.py
# Checks that a top GDS holds a block's own layout
# -----------------------------------------------------------------------------

import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Shapes per layer and child instances of the block's own cell. Library
# cells below it are left out, because the top merges its own copy of each
# (standard cells, SRAM) into the same cell and their shapes then appear
# twice.
def signature(layout, cell):
    table = []
    for child in [cell]:
        shapes = []
        for layer in layout.layer_indexes():
            count = child.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes.append((info.layer, info.datatype, count))
        instances = {}
        for instance in child.each_inst():
            name = instance.cell.name
            instances[name] = instances.get(name, 0) + instance.size()
        table.append((child.name, tuple(sorted(shapes)), tuple(sorted(instances.items()))))
    return sorted(table)


top_path, block_path, block_name, expected = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
top = load(top_path)
block = load(block_path)

# Placements of the block in the top
if not top.has_cell(block_name):
    sys.exit(f"GDS MERGE FAIL: {top_path} has no cell {block_name}")
merged = top.cell(block_name)
placed = sum(instance.size() for instance in top.top_cell().each_inst() if instance.cell.name == block_name)
if placed != expected:
    sys.exit(f"GDS MERGE FAIL: {block_name} placed {placed} times in {top_path}, {expected} expected")

# Content of the block against its own GDS
own = block.cell(block_name) if block.has_cell(block_name) else block.top_cell()
merged_table = signature(top, merged)
own_table = signature(block, own)
if merged_table != own_table:
    merged_only = set(merged_table) - set(own_table)
    own_only = set(own_table) - set(merged_table)
    for row in sorted(merged_only)[:5]:
        print(f"  top GDS only:   {row[0]} {row[1][:4]} {row[2][:4]}")
    for row in sorted(own_only)[:5]:
        print(f"  block GDS only: {row[0]} {row[1][:4]} {row[2][:4]}")
    sys.exit(f"GDS MERGE FAIL: {block_name} in {top_path} differs from {block_path} "
             f"in its shapes or instances")

shapes = sum(sum(count for _, _, count in row[1]) for row in merged_table)
instances = sum(count for _, count in merged_table[0][2])
print(f"GDS MERGE PASS: {block_name} placed {placed} times, its {shapes} shapes and {instances} instances "
      f"equal to {block_path}")
