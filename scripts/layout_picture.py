# ============================================================================
# layout_picture.py  Render a placed or routed DEF to a PNG
# ============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd lef_files=A.lef,B.lef -rd out=X.png

import pya

# ============================================================================
# Load
# ============================================================================

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [path for path in lef_files.split(",") if path]
options.lefdef_config.produce_cell_outlines = True

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# ============================================================================
# Boxes
# ============================================================================

# A fresh layout holds the die, one box for every standard cell, one for
# every macro or partition, and the supply straps, on layers of their own.
picture = pya.Layout()
picture.dbu = source.dbu
frame = picture.create_cell("picture")
die_layer   = picture.layer(1, 0)
cell_layer  = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
strap_layer = picture.layer(4, 0)

frame.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    is_macro = box.width() * source.dbu > 5.0 and box.height() * source.dbu > 5.0
    frame.shapes(macro_layer if is_macro else cell_layer).insert(box)

for index in source.layer_indexes():
    name = source.get_info(index).name
    if name in ("M5", "M6", "M7"):
        for shape in top.shapes(index).each():
            frame.shapes(strap_layer).insert(shape.bbox())

# ============================================================================
# View
# ============================================================================

boxes_file = out + ".boxes.gds"
picture.write(boxes_file)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.load_layout(boxes_file, True)
view.max_hier()
colours = {1: (0x404040, 1), 2: (0x5b8def, 0), 3: (0xd95f02, 0), 4: (0xd62728, 1)}
for layer in view.each_layer():
    colour, pattern = colours[layer.source_layer]
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = pattern
view.zoom_fit()

# ============================================================================
# Write
# ============================================================================

width = int(size) if "size" in globals() else 900
view.save_image(out, width, width)

import os
os.remove(boxes_file)
