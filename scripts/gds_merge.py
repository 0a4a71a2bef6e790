# ============================================================================
# gds_merge.py
# Streams the final DEF with the kit's cell layouts
# ============================================================================

import argparse
import re

import klayout.db as db

# Horizontal M4 spacing of the DRC deck; the technology LEF asks 24 nm
M4_SPACING = 0.040


def supply_pins(path):
    text = open(path).read()
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    return {name for name, body in pins if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M)}


def clear_supply_bars(cell, supplies):
    layout = cell.layout()
    spacing = int(round(M4_SPACING / layout.dbu))
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        pins = [shape for shape in shapes.each() if shape.property(1) is not None and not shape.is_text()]
        signals = [shape.bbox() for shape in pins if shape.property(1) not in supplies]
        for shape in pins:
            if shape.property(1) not in supplies or not shape.is_box():
                continue
            bar = shape.box
            for pin in signals:
                if pin.bottom >= bar.top or bar.bottom >= pin.top:
                    continue
                if pin.right <= bar.left and bar.left - pin.right < spacing:
                    bar = db.Box(pin.right + spacing, bar.bottom, bar.right, bar.top)
                elif bar.right <= pin.left and pin.left - bar.right < spacing:
                    bar = db.Box(bar.left, bar.bottom, pin.left - spacing, bar.top)
            shape.box = bar
        for shape in shapes.each():
            shape.prop_id = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="the technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)

    # Cell layouts
    cell_layouts = []
    drawn = set()
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        drawn.update(cell.name for cell in layout.each_cell())

    # A cell with no layout in the kit's GDS, such as an SRAM, is drawn from
    # its LEF pins and outline. The technology's LEF paths are relative to its
    # own tree, so the LEF files are given here in full.
    lef_options = technology.load_layout_options
    lef_config = lef_options.lefdef_config
    lef_config.lef_files = args.lef[:1]
    lef_config.macro_resolution_mode = 1
    lef_config.pin_property_name = 1
    lef_options.lefdef_config = lef_config
    for path in args.lef[1:]:
        layout = db.Layout()
        layout.read(path, lef_options)
        for cell in list(layout.each_cell()):
            if cell.name in drawn:
                layout.delete_cell(cell.cell_index())
        if layout.cells() > 0:
            # The SRAM LEFs start their supply bars 24 nm beside the signal
            # pins, inside the router's obstruction. Drawn as metal, each such
            # pair breaks the horizontal M4 spacing, so the bar ends are drawn
            # back to that spacing. The macro grid's vias sit over 1 um inside.
            supplies = supply_pins(path)
            for cell in layout.each_cell():
                clear_supply_bars(cell, supplies)
            cell_layouts.append(layout)
            drawn.update(cell.name for cell in layout.each_cell())

    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds_merge: no cell {args.top} in {args.def_file}")

    missing = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() or cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        raise SystemExit("gds_merge: cells without layout: " + " ".join(sorted(set(missing))))

    layout.write(args.out)
    print(f"gds_merge: {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
