# ============================================================================
# compare_gds.py
# Compares an ECO's GDS with its base, layer by layer
# ============================================================================

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------------
# Every layer that the kit's map names and that is neither metal nor via
# from M1 up is a base mask. Cell boundaries, the die area and placement
# blockages are not masks, but a metal-only ECO moves no cell and keeps the
# outline, so they are held as strictly as the base masks.
METAL_LAYER   = re.compile(r"^[MV][1-9]$", re.I)
OUTLINE_NAMES = {"BOUNDARY", "TEXT", "DIE", "DIEAREA", "PLACEMENT_BLK"}

# The GDS merge writes the DEF's placement blockages on PLACEMENT_BLK, which
# the kit's technology file names without a number. KLayout's DEF reader
# numbers that layer itself, after the 30 layers of the technology LEF.
MERGE_LAYERS = {(31, 0): "PLACEMENT_BLK"}


def layer_class(name):
    word = re.split(r"[\s.]", name.strip(), maxsplit=1)[0]
    if METAL_LAYER.match(word):
        return "metal"
    if word.upper() in OUTLINE_NAMES:
        return "outline"
    return "base"


def read_layer_map(tech_path):
    names = {}
    technology = ElementTree.parse(tech_path).getroot()

    # Layer properties: "19 / 0 M1 drawing" with source 19/0@1
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise ValueError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label  = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label

    # LEF/DEF reader's map, for layers the properties leave unnamed
    lefdef_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef_map):
        names.setdefault((int(layer), int(datatype)), name)

    for key, name in MERGE_LAYERS.items():
        names.setdefault(key, name)
    if not names:
        raise ValueError(f"no layer names in {properties_path}")
    return {key: (label, layer_class(label)) for key, label in names.items()}


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise ValueError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise ValueError(f"no cells in {path}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"no cell {name} in {path}")
        return cell
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {path}, give --top")
    return tops[0]


def layer_indexes(layout, cell):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.bbox_per_layer(index).empty():
            indexes[(info.layer, info.datatype)] = index
            continue
        # A layer holding only texts has no bounding box
        if not cell.begin_shapes_rec(index).at_end():
            indexes[(info.layer, info.datatype)] = index
    return indexes


def label_set(layout, cell, index):
    labels = collections.Counter()
    if index is None:
        return labels
    for text in db.Texts(cell.begin_shapes_rec(index)).each():
        labels[(text.string, text.x, text.y)] += 1
    return labels


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    start = time.monotonic()
    lines = []
    faults = collections.OrderedDict()
    changed = 0

    def fault(kind, item):
        faults.setdefault(kind, []).append(item)

    def finish():
        seconds = time.monotonic() - start
        memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
        lines.append(f"time: {seconds:.1f} s, peak memory {memory:.0f} MB")
        if faults:
            reasons = "; ".join(f"{kind}: {', '.join(items)}" for kind, items in faults.items())
            lines.append(f"FAIL: {reasons}")
        else:
            lines.append(f"PASS: no change below M1, {changed} metal and via layers changed")
        text = "\n".join(lines) + "\n"
        sys.stdout.write(text)
        if args.report:
            with open(args.report, "w") as report:
                report.write(text)
        return 1 if faults else 0

    try:
        layer_map = read_layer_map(args.tech)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        fault("no layer map", str(error))
        return finish()

    # Files, top cells and outlines
    layouts = {}
    tops = {}
    for side, path in (("base", args.base), ("eco", args.eco)):
        try:
            layouts[side] = read_layout(path)
            tops[side] = top_cell(layouts[side], path, args.top)
        except ValueError as error:
            fault(f"{side} unusable", str(error))
    if faults:
        return finish()

    base, eco = layouts["base"], layouts["eco"]
    base_top, eco_top = tops["base"], tops["eco"]
    if abs(base.dbu - eco.dbu) > 1e-12:
        fault("database units differ", f"{base.dbu:g} and {eco.dbu:g} um")
        return finish()
    if base_top.name != eco_top.name:
        fault("top cells differ", f"{base_top.name} and {eco_top.name}")
    if base_top.bbox() != eco_top.bbox():
        fault("bounding boxes differ", f"{base_top.dbbox()} and {eco_top.dbbox()}")
    lines.append(f"base {args.base}, eco {args.eco}, top {base_top.name}, "
                 f"bounding box {base_top.dbbox()} um")

    # Both layouts go into one shape store, so that the boolean operations
    # work on their hierarchies without flattening them.
    store = db.DeepShapeStore()
    store.threads = args.threads

    base_layers = layer_indexes(base, base_top)
    eco_layers  = layer_indexes(eco, eco_top)
    area_unit   = base.dbu * base.dbu

    header = f"{'layer':<18} {'gds':>7}  {'class':<7} {'base':>9} {'eco':>9} {'xor um2':>12}  verdict"
    lines.append(header)
    lines.append("-" * len(header))

    for key in sorted(set(base_layers) | set(eco_layers)):
        label, kind = layer_map.get(key, ("unnamed", "-"))
        number = f"{key[0]}/{key[1]}"
        base_index = base_layers.get(key)
        eco_index  = eco_layers.get(key)

        base_region = db.Region()
        eco_region  = db.Region()
        if base_index is not None:
            base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
        if eco_index is not None:
            eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store)
        base_labels = label_set(base, base_top, base_index)
        eco_labels  = label_set(eco, eco_top, eco_index)

        base_count = base_region.count() + sum(base_labels.values())
        eco_count  = eco_region.count() + sum(eco_labels.values())
        xor_area   = (base_region ^ eco_region).area() * area_unit
        moved      = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
        same       = xor_area == 0 and base_count == eco_count and moved == 0

        details = []
        if base_index is None or eco_index is None:
            details.append(f"in {'base' if eco_index is None else 'eco'} only")
        if moved:
            details.append(f"{moved} label mismatches")

        if kind == "-":
            verdict = "not in the kit's map"
            fault("layers the map does not name", number)
        elif same:
            verdict = "same"
        elif kind == "metal":
            verdict = "changed"
            changed += 1
        else:
            verdict = "differs"
            place = "in one file only" if base_index is None or eco_index is None else "differ"
            fault(f"{kind} layers {place}", f"{number} {label}")
        verdict = ", ".join([verdict] + details)

        lines.append(f"{label:<18} {number:>7}  {kind:<7} {base_count:>9} {eco_count:>9} "
                     f"{xor_area:>12.4f}  {verdict}")

    lines.append("-" * len(header))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
