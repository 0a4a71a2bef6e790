#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Picture of a layout's macros, cells, spares and ECO wires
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
parser.add_argument("--edits", help="edit table: its spares are drawn as in use")
parser.add_argument("--nets", help="list of nets whose wires are drawn")
arguments = parser.parse_args()

in_use = set()
if arguments.edits:
    with open(arguments.edits) as table:
        in_use = {line.split()[0] for line in table if line.strip() and not line.lstrip().startswith("#")}
wired = set()
if arguments.nets:
    with open(arguments.nets) as listing:
        wired = {line.strip() for line in listing if line.strip()}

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
KINDS = ["die", "macro", "cell", "spare", "wire", "used"]
layers = {name: layout.layer(index, 0) for index, name in enumerate(KINDS, 1)}
top.shapes(layers["die"]).insert(db.Box(*die))

counts = {"macro": 0, "cell": 0, "spare": 0, "used": 0}
for name, master, x, y, orient in placement.findall(components):
    if not x or master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    kind = "macro" if master in blocks else "spare" if name.startswith(arguments.prefix) else "cell"
    if name in in_use:
        kind = "used"
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    # A spare is drawn grown by 1 um on every side, so that a cluster shows
    # at this scale.
    if kind in ("spare", "used"):
        box = box.enlarged(units, units)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1

# ----------------------------------------------------------------------------
# Wires of the listed nets
# ----------------------------------------------------------------------------
# Each segment is drawn 0.4 um wide, whatever its layer, to show at this
# scale; vias are left out.
segments = 0
if wired:
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wired:
            continue
        body = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        for path in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", path):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = round(0.2 * units)
                box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                top.shapes(layers["wire"]).insert(box)
                segments += 1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
colours = {"die": (0x808080, 0, 1), "macro": (0x90c890, 0, 0), "cell": (0x505050, 0, 0), "spare": (0xff3030, 0, 0),
           "wire": (0x40a0ff, 0, 0), "used": (0xffff40, 0, 0)}
for kind in KINDS:
    colour, pattern, hollow = colours[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{KINDS.index(kind) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.out, arguments.width, height)
print(f"{arguments.out}: {counts['macro']} macros, {counts['cell']} cells, {counts['spare']} spares free, "
      f"{counts['used']} in use, {segments} wire segments")
