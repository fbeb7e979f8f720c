#!/usr/bin/env python3
# Picture of a routed GDS, drawn with the kit's layer colours
#
# usage: gds_picture.py LAYOUT.gds OUT.png [WIDTH]
# Draws the whole top cell with the drawing layers of the routing metals
# (M1 to M9) in the kit's layer colours, and fails when the file has no
# single top cell, no shapes or none of those layers.

import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: gds_picture.py LAYOUT.gds OUT.png [WIDTH]")
gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 1600
lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
if not os.path.isfile(lyp):
    sys.exit(f"gds_picture: no layer properties at {lyp}")

view = lay.LayoutView()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_picture: {len(tops)} top cells in {gds_file}, want one")
box = tops[0].dbbox()
if box.empty():
    sys.exit(f"gds_picture: top cell {tops[0].name} has no shapes")
view.load_layer_props(lyp)
shown = 0
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    words = props.name.split()
    visible = len(words) >= 5 and words[3][0] == "M" and words[3][1:].isdigit() and words[4] == "drawing"
    props.visible = visible
    shown += visible
    node.next()
if not shown:
    sys.exit(f"gds_picture: no metal drawing layer in {lyp}")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"gds_picture: {tops[0].name}, {box.width():.1f} x {box.height():.1f} um, written to {png_file}")
