# -----------------------------------------------------------------------------
# layout_image.py
# KLayout picture of a DEF with its LEF views
# -----------------------------------------------------------------------------

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LAYOUT_LEFS"].split()
options.lefdef_config.map_file = os.environ["LAYOUT_MAP"]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

# Standard cells come from LEF alone, so KLayout would label each as an
# empty cell.
view = pya.LayoutView()
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.load_layer_props(os.environ["LAYOUT_LYP"])
view.max_hier()
view.zoom_fit()

# Cell and macro outlines and pins only. Rails and straps would cover the
# cells at this scale.
shown = {(189, 4), (10, 2), (50, 2)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    view.set_layer_properties(layer, node)
    layer.next()

# About 800 pixels along the longer side
box = view.active_cellview().cell.dbbox()
scale = 800.0 / max(box.width(), box.height())
view.save_image(os.environ["LAYOUT_PNG"], round(box.width() * scale), round(box.height() * scale))
