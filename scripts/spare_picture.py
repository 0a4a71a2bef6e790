#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Picture of a layout's macros, cells and spare clusters
# ============================================================================
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------
sizes, blocks = {}, set()
for path in arguments.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and macro:
                blocks.add(macro)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"^\s*- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", re.M)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("layout")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "spare"], 1)}
top.shapes(layers["die"]).insert(db.Box(*die))

counts = {"macro": 0, "cell": 0, "spare": 0}
for name, master, x, y, orient in placement.findall(components):
    if not x or master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    kind = "macro" if master in blocks else "spare" if name.startswith(arguments.prefix) else "cell"
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    # A spare is drawn grown by 1 um on every side, so that a cluster shows
    # at this scale.
    if kind == "spare":
        box = box.enlarged(units, units)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
colours = {"die": (0x808080, 0, 1), "macro": (0x90c890, 0, 0), "cell": (0x505050, 0, 0), "spare": (0xff3030, 0, 0)}
for kind in ["die", "macro", "cell", "spare"]:
    colour, pattern, hollow = colours[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.out, arguments.width, height)
print(f"{arguments.out}: {counts['macro']} macros, {counts['cell']} cells, {counts['spare']} spares")
