#!/usr/bin/env python3
# Layout picture of a placed block, coloured by unit
#
# usage: layout_picture.py DESIGN.def OUT.png [--mesh]
# With --mesh, the M9 supply straps of the DEF's special nets are drawn
# over the cells in a sparse pattern (VDD orange, VSS violet), so that the
# macros, the units' regions and the top mesh can be told apart.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = [a for a in sys.argv[1:] if a != "--mesh"]
mesh = "--mesh" in sys.argv[1:]
if len(arguments) != 2:
    sys.exit("usage: layout_picture.py DESIGN.def OUT.png [--mesh]")
def_file, png_file = arguments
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

# M9 supply straps from the special nets
straps = {"VDD": layout.layer(201, 0), "VSS": layout.layer(202, 0)}
strap_count = 0
if mesh:
    if "SPECIALNETS" not in text:
        sys.exit("layout_picture: --mesh given, but the DEF has no special nets")
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for block in special.split(";"):
        net = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not net or net.group(1) not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) // 2
            box = db.Box(min(int(x0), int(x1)) - half, min(int(y0), int(y1)), max(int(x0), int(x1)) + half, max(int(y0), int(y1)))
            top.shapes(straps[net.group(1)]).insert(box)
            strap_count += 1
    if strap_count == 0:
        sys.exit("layout_picture: no M9 strap found in the special nets")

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
for number, colour in ((201, 0xff8c00), (202, 0x8a2be2)):
    if not mesh:
        break
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 5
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
print(f"layout_picture: {count} cells and {strap_count} M9 straps drawn, wrote {png_file}")
