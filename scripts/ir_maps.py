#!/usr/bin/env python3
# ============================================================================
# ir_maps.py
# Static IR drop maps and worst regions per rail
# ============================================================================
"""Draws a map of the static drop of each supply rail from the sign-off IR
results, and lists the worst regions of each.

    python3 scripts/ir_maps.py --signoff build/signoff/ttu \\
        --def build/ttu/final.def --out build/ttu/reports/ir
"""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

SETTINGS       = "flow/floorplan_settings.tcl"
RAILS          = (("VDD", "drop"), ("VSS", "rise"))
MACRO_PATTERN  = re.compile(r"^fakeram")
FILLER_PATTERN = re.compile(r"^(FILLER|TAP|PHY)_")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^set\s+{name}\s+([\d.]+)", handle.read(), re.M)
    if match is None:
        sys.exit(f"{path}: no setting {name}")
    return float(match.group(1))


def read_toml(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def configuration(path):
    """The sign-off configuration with its included files merged."""
    merged = {}
    pending = [path]
    while pending:
        data = read_toml(pending.pop())
        include = data.pop("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        for key, value in data.items():
            if isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged.setdefault(key, value)
    return merged


def read_voltages(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        wanted = ["Instance", "X location", "Y location", "Voltage"]
        if header is None or any(name not in header for name in wanted):
            sys.exit(f"{path}: no header with {', '.join(wanted)}")
        columns = [header.index(name) for name in wanted]
        for line, row in enumerate(reader, start=2):
            try:
                instance, x, y, volts = (row[column] for column in columns)
                points.append((instance.replace("\\", ""), float(x), float(y), float(volts)))
            except (IndexError, ValueError):
                sys.exit(f"{path}:{line}: cannot read {row}")
    if not points:
        sys.exit(f"{path}: no voltages")
    return points


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^\s*MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    """Die outline and macro rectangles in um, and the master of every instance."""
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    outline = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or outline is None or "\nCOMPONENTS" not in text:
        sys.exit(f"{path}: no units, die area or components")
    units = float(units.group(1))
    die = [float(value) / units for value in outline.groups()]

    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("\nEND COMPONENTS", start)]
    macros = []
    masters = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        masters[name.replace("\\", "")] = master
        if not MACRO_PATTERN.match(master):
            continue
        if master not in sizes:
            sys.exit(f"{master}: no size in the LEF files")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = float(x) / units
        bottom = float(y) / units
        macros.append((name.replace("\\", ""), master, (left, bottom, left + width, bottom + height)))
    return die, macros, masters


def bump_centres(sources, pad):
    """Groups the feed points of each pad and returns the pad centres."""
    groups = []
    for _, x, y in sources:
        for group in groups:
            if abs(group[0][0] - x) <= pad and abs(group[0][1] - y) <= pad:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    centres = []
    for group in groups:
        xs = [x for x, _ in group]
        ys = [y for _, y in group]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return centres

# ----------------------------------------------------------------------------
# Binning and regions
# ----------------------------------------------------------------------------


def short(name):
    """Instance path with the lane generate levels folded."""
    return re.sub(r"g_lane\[(\d)\]\.g_used\.u_lane\.", r"lane \1 ", name).removesuffix(".u_ram")


def module_of(instance):
    """Hierarchy of a named instance, without its leaf."""
    if instance.startswith("_") or "." not in instance:
        return None
    path = instance.split(".")[:-1]
    while path and not path[-1].startswith("u_"):
        path.pop()
    return ".".join(path) if path else None


def bin_drops(points, supply, ground, die, step, macro_names):
    bins = {}
    macro_drop = {}
    for instance, x, y, volts in points:
        drop = volts if ground else supply - volts
        if instance in macro_names:
            macro_drop[instance] = max(drop, macro_drop.get(instance, drop))
            continue
        key = bin_key(x, y, die, step)
        entry = bins.setdefault(key, [drop, {}, None, 0.0])
        entry[0] = max(entry[0], drop)
        if not FILLER_PATTERN.match(instance) and (entry[2] is None or drop > entry[3]):
            entry[2] = instance
            entry[3] = drop
        module = module_of(instance)
        if module:
            entry[1][module] = entry[1].get(module, 0) + 1
    return bins, macro_drop


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def around(bins, key):
    """Median drop of the eight bins around a bin, of those that hold cells."""
    column, row = key
    drops = sorted(bins[(column + dx, row + dy)][0]
                   for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                   if (dx or dy) and (column + dx, row + dy) in bins)
    if not drops:
        return None
    middle = len(drops) // 2
    return drops[middle] if len(drops) % 2 else (drops[middle - 1] + drops[middle]) / 2


def bin_key(x, y, die, step):
    return (int((x - die[0]) // step), int((y - die[1]) // step))


def worst_regions(bins, macro_drop, macros, masters, die, step, spacing, count):
    """The worst bins and macros, each at least spacing from a worse one."""
    boxes = {name: box for name, _, box in macros}
    candidates = []
    for (column, row), (drop, modules, worst, _) in bins.items():
        box = (die[0] + column * step, die[1] + row * step,
               die[0] + (column + 1) * step, die[1] + (row + 1) * step)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        beside = [name for name in boxes if distance_to_box(*centre, boxes[name]) < step]
        what = "standard cells"
        if modules:
            what += " of " + short(max(modules, key=modules.get))
        if beside:
            what += ", beside " + " and ".join(short(name) for name in beside)
        candidates.append((drop, centre, box, what, f"{worst} ({masters.get(worst, 'unplaced')})",
                           around(bins, (column, row))))
    for name, drop in macro_drop.items():
        box = boxes[name]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        candidates.append((drop, centre, box, f"{masters[name]} {short(name)}", name, None))

    candidates.sort(key=lambda candidate: -candidate[0])
    chosen = []
    for candidate in candidates:
        if all(distance_to_box(*candidate[1], other[2]) >= spacing and
               distance_to_box(*other[1], candidate[2]) >= spacing for other in chosen):
            chosen.append(candidate)
        if len(chosen) == count:
            break
    return chosen

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# 5 x 7 glyphs, rows top to bottom
GLYPHS = {
    " ": "     /     /     /     /     /     /     ",
    "0": " ### /#   #/#  ##/# # #/##  #/#   #/ ### ",
    "1": "  #  / ##  /  #  /  #  /  #  /  #  / ### ",
    "2": " ### /#   #/    #/   # /  #  / #   /#####",
    "3": "#####/   # /  #  /   # /    #/#   #/ ### ",
    "4": "   # /  ## / # # /#  # /#####/   # /   # ",
    "5": "#####/#    /#### /    #/    #/#   #/ ### ",
    "6": "  ## / #   /#    /#### /#   #/#   #/ ### ",
    "7": "#####/    #/   # /  #  / #   / #   / #   ",
    "8": " ### /#   #/#   #/ ### /#   #/#   #/ ### ",
    "9": " ### /#   #/#   #/ ####/    #/   # / ##  ",
    ".": "     /     /     /     /     / ##  / ##  ",
    ",": "     /     /     /     / ##  /  #  / #   ",
    "%": "##   /##  #/   # /  #  / #   /#  ##/   ##",
    "(": "   # /  #  / #   / #   / #   /  #  /   # ",
    ")": " #   /  #  /   # /   # /   # /  #  / #   ",
    "-": "     /     /     /#####/     /     /     ",
    "D": "#### /#   #/#   #/#   #/#   #/#   #/#### ",
    "S": " ####/#    /#    / ### /    #/    #/#### ",
    "V": "#   #/#   #/#   #/#   #/#   #/ # # /  #  ",
    "a": "     /     / ### /    #/ ####/#   #/ ####",
    "b": "#    /#    /# ## /##  #/#   #/#   #/#### ",
    "c": "     /     / ### /#    /#    /#   #/ ### ",
    "d": "    #/    #/ ## #/#  ##/#   #/#   #/ ####",
    "e": "     /     / ### /#   #/#####/#    / ### ",
    "f": "  ## / #  #/ #   /###  / #   / #   / #   ",
    "h": "#    /#    /# ## /##  #/#   #/#   #/#   #",
    "i": "  #  /     / ##  /  #  /  #  /  #  / ### ",
    "k": "#    /#    /#  # /# #  /##   /# #  /#  # ",
    "l": " ##  /  #  /  #  /  #  /  #  /  #  / ### ",
    "m": "     /     /## # /# # #/# # #/#   #/#   #",
    "n": "     /     /# ## /##  #/#   #/#   #/#   #",
    "o": "     /     / ### /#   #/#   #/#   #/ ### ",
    "p": "     /     /#### /#   #/#### /#    /#    ",
    "r": "     /     /# ## /##  #/#    /#    /#    ",
    "s": "     /     / ####/#    / ### /    #/#### ",
    "t": " #   / #   /#### / #   / #   / #  #/  ## ",
    "u": "     /     /#   #/#   #/#   #/#  ##/ ## #",
    "v": "     /     /#   #/#   #/#   #/ # # /  #  ",
    "w": "     /     /#   #/#   #/# # #/# # #/ # # ",
    "y": "     /     /#   #/#   #/ ####/    #/ ### ",
}

BLACK  = (0, 0, 0)
WHITE  = (255, 255, 255)
GREY   = (215, 215, 215)
DARK   = (70, 70, 70)
OVER   = (230, 0, 230)
RAMP   = ((20, 40, 150), (0, 150, 220), (60, 190, 90), (245, 220, 40), (220, 30, 20))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, left, top, right, bottom, colour):
        for y in range(max(top, 0), min(bottom, self.height)):
            for x in range(max(left, 0), min(right, self.width)):
                self.dot(x, y, colour)

    def frame(self, left, top, right, bottom, colour, thickness=1):
        for offset in range(thickness):
            for x in range(left, right + 1):
                self.dot(x, top + offset, colour)
                self.dot(x, bottom - offset, colour)
            for y in range(top, bottom + 1):
                self.dot(left + offset, y, colour)
                self.dot(right - offset, y, colour)

    def text(self, x, y, string, colour=BLACK, scale=2):
        for character in string:
            rows = GLYPHS[character].split("/")
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                       for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data +
                    struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                         chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def ramp(fraction):
    if fraction > 1.0:
        return OVER
    position = max(fraction, 0.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    part = position - index
    return tuple(round(low + (high - low) * part) for low, high in zip(RAMP[index], RAMP[index + 1]))


def draw_map(path, net, word, die, step, bins, macro_drop, macros, bumps, pad,
             regions, supply, limit_volts):
    map_width = 440
    scale = map_width / (die[2] - die[0])
    map_height = round((die[3] - die[1]) * scale)
    left = 40
    top = 40
    canvas = Canvas(left + map_width + 180, top + map_height + 70)

    def px(x):
        return left + round((x - die[0]) * scale)

    def py(y):
        return top + map_height - round((y - die[1]) * scale)

    # Bins and macros
    canvas.fill(px(die[0]), py(die[3]), px(die[2]), py(die[1]), GREY)
    for (column, row), (drop, *_) in bins.items():
        x0 = die[0] + column * step
        y0 = die[1] + row * step
        canvas.fill(px(x0), py(y0 + step), px(x0 + step), py(y0), ramp(drop / limit_volts))
    for name, _, box in macros:
        if name in macro_drop:
            canvas.fill(px(box[0]), py(box[3]), px(box[2]), py(box[1]), ramp(macro_drop[name] / limit_volts))
        canvas.frame(px(box[0]), py(box[3]), px(box[2]), py(box[1]), DARK)
    canvas.frame(px(die[0]), py(die[3]), px(die[2]), py(die[1]), BLACK)

    # Bump pads
    for x, y in bumps:
        canvas.frame(px(x - pad / 2), py(y + pad / 2), px(x + pad / 2), py(y - pad / 2), BLACK, 2)
        canvas.fill(px(x) - 2, py(y) - 2, px(x) + 3, py(y) + 3, BLACK)

    # Region numbers, up and right of each region so that it stays visible
    for rank, (_, centre, *_) in enumerate(regions, start=1):
        label = str(rank)
        x = px(centre[0]) + 8
        y = py(centre[1]) - 16
        canvas.fill(x - 2, y - 2, x + 6 * len(label) + 1, y + 9, WHITE)
        canvas.text(x, y, label, BLACK, 1)

    # Axes in um
    for x in range(0, int(die[2]) + 1, 50):
        canvas.fill(px(x), py(die[1]), px(x) + 1, py(die[1]) + 5, BLACK)
        canvas.text(px(x) - 6 * len(str(x)) + 6, py(die[1]) + 8, str(x), BLACK, 1)
    for y in range(0, int(die[3]) + 1, 50):
        canvas.fill(px(die[0]) - 5, py(y), px(die[0]), py(y) + 1, BLACK)
        canvas.text(px(die[0]) - 8 - 6 * len(str(y)), py(y) - 3, str(y), BLACK, 1)
    canvas.text(px(die[2]) - 12, py(die[1]) + 20, "um", BLACK, 1)

    # Title
    worst = max([entry[0] for entry in bins.values()] + list(macro_drop.values()))
    canvas.text(left, 12, f"{net} static {word}, worst {1000 * worst:.1f} mV "
                f"({100 * worst / supply:.2f} %)")

    # Colour scale
    bar_left = left + map_width + 30
    bar_right = bar_left + 20
    for y in range(top, top + map_height):
        fraction = (top + map_height - y) / map_height
        canvas.fill(bar_left, y, bar_right, y + 1, ramp(min(fraction, 1.0)))
    canvas.frame(bar_left, top, bar_right, top + map_height, BLACK)
    canvas.text(bar_right + 6, top - 18, "mV", BLACK, 1)
    canvas.text(bar_right + 54, top - 18, "%", BLACK, 1)
    for tick in range(5):
        fraction = tick / 4
        y = top + map_height - round(fraction * map_height)
        canvas.fill(bar_right, y, bar_right + 4, y + 1, BLACK)
        canvas.text(bar_right + 6, y - 3, f"{1000 * limit_volts * fraction:.1f}", BLACK, 1)
        canvas.text(bar_right + 54, y - 3, f"{100 * limit_volts * fraction / supply:.2f}", BLACK, 1)
    canvas.text(bar_right + 84, top - 3, "limit", BLACK, 1)

    # Legend
    legend_y = py(die[1]) + 36
    canvas.frame(left, legend_y, left + 10, legend_y + 10, BLACK, 2)
    canvas.fill(left + 4, legend_y + 4, left + 7, legend_y + 7, BLACK)
    x = canvas.text(left + 16, legend_y + 2, f"{net} bump pad", BLACK, 1) + 16
    canvas.frame(x, legend_y, x + 10, legend_y + 10, DARK)
    x = canvas.text(x + 16, legend_y + 2, "macro", BLACK, 1) + 16
    canvas.fill(x, legend_y, x + 11, legend_y + 11, GREY)
    x = canvas.text(x + 16, legend_y + 2, "no cells", BLACK, 1) + 16
    canvas.fill(x, legend_y, x + 11, legend_y + 11, OVER)
    x = canvas.text(x + 16, legend_y + 2, "over limit", BLACK, 1) + 16
    canvas.text(x, legend_y + 2, f"bins {step:g} um", BLACK, 1)

    canvas.write_png(path)

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    return lines + [rule, ""]


def followed(text):
    """A region to follow, written NET:X,Y in um."""
    match = re.fullmatch(r"(\w+):(-?[\d.]+),(-?[\d.]+)", text)
    if match is None:
        raise argparse.ArgumentTypeError(f"{text}: not NET:X,Y")
    return match.group(1), float(match.group(2)), float(match.group(3))



def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF_DIR", "build/signoff/ttu"),
                        help="sign-off output folder holding ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", default=os.environ.get("IR_DEF"),
                        help="final DEF of the layout")
    parser.add_argument("--out", default=os.environ.get("IR_OUT"), help="output folder")
    parser.add_argument("--config", default="signoff/ttu.toml", help="sign-off configuration")
    parser.add_argument("--lef", nargs="*", default=os.environ.get("LEF_FILES", "").split(),
                        help="LEF files with the macro sizes")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--spacing", type=float, default=15.0,
                        help="least distance in um between two listed regions")
    parser.add_argument("--follow", nargs="*", type=followed, default=[],
                        help="regions to report by name, NET:X,Y in um")
    parser.add_argument("--cleared", type=float, default=1.0,
                        help="a followed bin within this many mV of the median around it is cleared")
    arguments = parser.parse_args()
    if not arguments.def_file or not arguments.out:
        parser.error("--def and --out are required")

    config = configuration(arguments.config)
    limit_pct = config.get("limits", {}).get("ir_drop_pct")
    sources = config.get("power", {}).get("sources", {})
    if limit_pct is None:
        sys.exit(f"{arguments.config}: no ir_drop_pct")
    supply = setting(SETTINGS, "supply_volts")
    pad = setting(SETTINGS, "bump_pad")
    limit_volts = supply * limit_pct / 100

    die, macros, masters = read_def(arguments.def_file, macro_sizes(arguments.lef))
    macro_names = {name for name, _, _ in macros}
    os.makedirs(arguments.out, exist_ok=True)

    lines = []
    title = "Static IR drop, worst regions"
    lines += [title, "=" * len(title), ""]
    lines.append(f"Supply {supply:g} V, limit {limit_pct:g} % ({1000 * limit_volts:.1f} mV) "
                 f"at the virus power, bins of {arguments.bin:g} um, regions at least "
                 f"{arguments.spacing:g} um apart. Positions are bin or macro centres in um.")
    lines.append("")

    voltages = {}
    for net, _ in RAILS:
        if net not in sources:
            sys.exit(f"{arguments.config}: no power sources for {net}")
        voltages[net] = read_voltages(os.path.join(arguments.signoff, "ir", f"{net}.voltage.csv"))

    all_bins = {}
    for net, word in RAILS:
        points = voltages[net]
        bins, macro_drop = bin_drops(points, supply, net == "VSS", die, arguments.bin, macro_names)
        all_bins[net] = bins
        regions = worst_regions(bins, macro_drop, macros, masters, die, arguments.bin, arguments.spacing, 10)
        bumps = bump_centres(sources[net], pad)
        draw_map(os.path.join(arguments.out, f"{net}.png"), net, word, die, arguments.bin, bins,
                 macro_drop, macros, bumps, pad, regions, supply, limit_volts)

        worst = regions[0][0]
        heading = f"{net}, static {word}"
        lines += [heading, "-" * len(heading), ""]
        lines.append(f"Worst {1000 * worst:.2f} mV, {100 * worst / supply:.2f} % of the supply, "
                     f"{100 * worst / limit_volts:.0f} % of the limit, fed from {len(bumps)} bumps. "
                     f"The ten worst regions follow; Around is the median of the eight bins around "
                     f"a bin and Above the bin's drop over it, in mV.")
        lines.append("")
        rows = [("Rank", "X", "Y", "mV", "%", "Around", "Above", "What lies there", "Worst instance")]
        for rank, (drop, centre, _, what, worst_instance, median) in enumerate(regions, start=1):
            rows.append((str(rank), f"{centre[0]:.1f}", f"{centre[1]:.1f}",
                         f"{1000 * drop:.2f}", f"{100 * drop / supply:.2f}",
                         "-" if median is None else f"{1000 * median:.2f}",
                         "-" if median is None else f"{1000 * (drop - median):.2f}",
                         what, worst_instance))
        lines += table(rows)
        print(f"{net}: worst {word} {1000 * worst:.2f} mV ({100 * worst / supply:.2f} %), "
              f"at ({regions[0][1][0]:.1f}, {regions[0][1][1]:.1f}) um, {regions[0][3]}, {regions[0][4]}")

    if arguments.follow:
        heading = "Followed regions"
        lines += [heading, "-" * len(heading), ""]
        lines.append(f"Each followed region is one bin. It counts as cleared when its drop lies within "
                     f"{arguments.cleared:g} mV of the median of the eight bins around it.")
        lines.append("")
        rows = [("Rail", "X", "Y", "mV", "Around", "Above", "Cleared")]
        for net, x, y in arguments.follow:
            if net not in all_bins:
                sys.exit(f"{net}: no such rail")
            key = bin_key(x, y, die, arguments.bin)
            if key not in all_bins[net]:
                sys.exit(f"{net} ({x}, {y}): no cells in that bin")
            drop = all_bins[net][key][0]
            median = around(all_bins[net], key)
            if median is None:
                sys.exit(f"{net} ({x}, {y}): no cells around that bin")
            above = 1000 * (drop - median)
            rows.append((net, f"{x:.1f}", f"{y:.1f}", f"{1000 * drop:.2f}", f"{1000 * median:.2f}",
                         f"{above:.2f}", "yes" if above <= arguments.cleared else "no"))
            print(f"{net} ({x:.1f}, {y:.1f}): {1000 * drop:.2f} mV, around {1000 * median:.2f} mV, "
                  f"above {above:.2f} mV, {'cleared' if above <= arguments.cleared else 'not cleared'}")
        lines += table(rows)

    with open(os.path.join(arguments.out, "worst_regions.rst"), "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
