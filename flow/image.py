"""usage: FLOW_LEFS="..." klayout -b -r flow/image.py -rd def=DEF -rd png=PNG [-rd marked=NAMES]"""

import os
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "cells": 0x5f9f5f,
    "OUTLINE": 0x303030,
    "PLACEMENT_BLK": 0x7f7f7f,
    "Metal5": 0x2f6fdf,
    "TopMetal1": 0xdf9f2f,
    "marked": 0xd01010,
}
SETTINGS = {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "false",
    "ghost-cells-visible": "false",
    "min-inst-label-size": "100000",
}

lefs = os.environ["FLOW_LEFS"].split()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.instance_property_name = "NAME"

view = lay.LayoutView()
def_path = globals()["def"]
view.load_layout(def_path, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# the reader leaves standard cells empty, so they are drawn from their lef sizes
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
cells = layout.layer(db.LayerInfo("cells"))
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes and not name.startswith("RM_"):
        top.shapes(cells).insert(instance.dcplx_trans * db.DBox(0, 0, *sizes[name]))

# instances named one per line in the file given as marked, drawn as 12 um squares so
# that single cells show at the picture's scale
marked_names = set()
if "marked" in globals():
    marked_names = set(open(globals()["marked"]).read().split())
if marked_names:
    marked = layout.layer(db.LayerInfo("marked"))
    found = 0
    for instance in top.each_inst():
        name = instance.property("NAME") or ""
        if name in marked_names and instance.cell.name in sizes:
            centre = (instance.dcplx_trans * db.DBox(0, 0, *sizes[instance.cell.name])).center()
            top.shapes(marked).insert(db.DBox(centre.x - 6, centre.y - 6, centre.x + 6, centre.y + 6))
            found += 1
    if found == 0:
        raise SystemExit(f"image: none of the {len(marked_names)} marked instances is in the layout")
view.add_missing_layers()

# layers
for key, value in SETTINGS.items():
    view.set_config(key, value)
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    node.visible = name in COLOURS
    if node.visible:
        node.fill_color = COLOURS[name]
        node.frame_color = COLOURS[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 5
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
view.save_image(png, 960, 600)
print(f"wrote {png}")
