# ============================================================================
# layout_picture.py  Render the placement of a DEF to a PNG
# ============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd lef_files=A.lef,B.lef -rd out=X.png
#         [-rd markers=5_route_drc.rpt]

import os
import re

import pya

# ============================================================================
# Cell sizes from the LEF files
# ============================================================================

sizes = {}
classes = {}
for path in [name for name in lef_files.split(",") if name]:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS":
            classes[macro] = words[1]

# ============================================================================
# Die and components from the DEF
# ============================================================================

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_points = [(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section)

# ============================================================================
# Boxes
# ============================================================================

# One layer for the die, one for standard cells and one for macros and
# partitions, each filled in its own colour
picture = pya.Layout()
picture.dbu = 0.001
frame = picture.create_cell("picture")
die_layer   = picture.layer(1, 0)
cell_layer  = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)

if len(die_points) == 2:
    (x0, y0), (x1, y1) = die_points
    die_points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
frame.shapes(die_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in die_points]))

for master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    box = pya.DBox(left, bottom, left + width, bottom + height)
    is_macro = classes.get(master) == "BLOCK"
    frame.shapes(macro_layer if is_macro else cell_layer).insert(box)

# Router markers, widened to 1 um so that they show at die scale
marker_layer = picture.layer(4, 0)
if "markers" in globals() and markers:
    marker_text = open(markers).read()
    found = re.findall(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", marker_text)
    if not found:
        raise SystemExit("no marker boxes in " + markers)
    for x0, y0, x1, y1 in found:
        centre_x = (float(x0) + float(x1)) / 2
        centre_y = (float(y0) + float(y1)) / 2
        frame.shapes(marker_layer).insert(pya.DBox(centre_x - 0.5, centre_y - 0.5, centre_x + 0.5, centre_y + 0.5))
    print("%d router markers drawn from %s" % (len(found), markers))

boxes_file = out + ".boxes.gds"
picture.write(boxes_file)

# ============================================================================
# View
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(boxes_file, True)
view.max_hier()
colours = {1: (0x202020, 1), 2: (0x4a78c8, 0), 3: (0xd95f02, 0), 4: (0xd7191c, 0)}
for layer in view.each_layer():
    colour, pattern = colours[layer.source_layer]
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = pattern
view.zoom_fit()

width = int(size) if "size" in globals() else 900
view.save_image(out, width, width)
os.remove(boxes_file)
