#!/usr/bin/env python3
# Layout picture of a placed block, coloured by unit

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DESIGN.def OUT.png")
def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# read cell sizes from the kit's and the macros' LEFs
sizes = {}
for name in os.listdir(lef_dir):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("layout_picture: no LEF sizes found")

# unit groups by instance name, first match wins
groups = [
    ("macro", None, "#303030"),
    ("u_rx_steer", re.compile(r"^u_rx_steer\b"), "#1f77b4"),
    ("u_rx_front", re.compile(r"^u_rx_(lanes|check)\b"), "#17becf"),
    ("u_tx", re.compile(r"^u_(tx_|retry_)"), "#d62728"),
    ("control", re.compile(r"^u_(link_ctrl|bist|ahb_regs|status|handshake|config|reset|sync)"), "#2ca02c"),
    ("other", re.compile(r".*"), "#bbbbbb"),
]

# read the placed components
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
layers["die"] = layout.layer(100, 0)
top.shapes(layers["die"]).insert(db.Box(*[int(v) for v in die.groups()]))

count = 0
for entry in section.split(";"):
    match = pattern.search(entry)
    if not match:
        continue
    instance, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        group = "macro"
    else:
        group = next(name for name, rule, _ in groups if rule is not None and rule.search(instance.replace("\\", "")))
    box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    top.shapes(layers[group]).insert(box)
    count += 1
if count == 0:
    sys.exit("layout_picture: no placed components read")

# draw the groups with their colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, _, colour) in enumerate(groups):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@{index + 1}"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"100/0@{index + 1}"
props.frame_color = 0x000000
props.dither_pattern = 1
props.width = 2
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
print(f"layout_picture: {count} cells drawn, wrote {png_file}")
