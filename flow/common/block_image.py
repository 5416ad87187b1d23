# -----------------------------------------------------------------------------
# block_image.py
# KLayout picture of a block from its GDS
# -----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# ===== Marker layers ==========================================================

# Fill cells would paint every row solid at this scale, so their shapes are
# cleared in the copy that is drawn.
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_fill") or cell.name.startswith("sg13g2_decap"):
        cell.clear_shapes()

# SRAMs, partitions and logic cells get a box of their own outline on a
# marker layer, drawn once for every placement.
sram_layer = layout.layer(1000, 0)
block_layer = layout.layer(1001, 0)
cell_layer = layout.layer(1002, 0)
for cell in layout.each_cell():
    if cell.name.startswith("RM_IHPSG13"):
        cell.shapes(sram_layer).insert(cell.bbox())
    elif cell.name == "rast_part":
        cell.shapes(block_layer).insert(cell.bbox())
    elif cell.name.startswith("sg13g2_") and not cell.is_empty():
        cell.shapes(cell_layer).insert(cell.bbox())
top.shapes(block_layer).insert(top.bbox())

# The level's own routing on marker layers, so that a partition inside the
# top keeps its wires out of the picture
own_layers = {}
for metal in [(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]:
    source = layout.find_layer(*metal)
    if source is None:
        continue
    target = layout.layer(1010 + len(own_layers), 0)
    top.shapes(target).insert(top.shapes(source))
    own_layers[metal] = target

# ===== Layers drawn ===========================================================

# Name, layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow),
# visible in the top and in the partition. A later layer is drawn over an
# earlier one, so the cells lie over the routing.
drawn = [
    ("topmetal1", (1014, 0), 0xc8c8c8, 0xc8c8c8, 0, False, False),
    ("metal5",    (1013, 0), 0xd6d6d6, 0xd6d6d6, 0, False, True),
    ("metal4",    (1012, 0), 0xe3b5bb, 0xe3b5bb, 0, True,  True),
    ("metal3",    (1011, 0), 0xc9b1dd, 0xc9b1dd, 0, True,  True),
    ("metal2",    (1010, 0), 0xa8d5bb, 0xa8d5bb, 0, True,  True),
    ("cells",     (1002, 0), 0xd07a2a, 0xd07a2a, 0, True,  True),
    ("sram",      (1000, 0), 0x3f5f98, 0x27406e, 0, True,  True),
    ("outline",   (1001, 0), 0x000000, 0x000000, 1, True,  True),
]
level = "part" if top.name == "rast_part" else "top"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (number, datatype), fill, frame, dither, in_top, in_part in drawn:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 2 if name == "outline" else 0
    node.visible = in_top if level == "top" else in_part
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = top.dbbox().enlarged(0.01 * top.dbbox().width(), 0.01 * top.dbbox().width())
height = round(width * box.height() / box.width())
# Oversampling turns cells too small for a pixel into a shade of density.
view.save_image_with_options(png_path, width, height, 0, 3, 0, box, False)
print(f"{png_path}: {width} x {height} pixels from {gds_path}")
