# ============================================================================
# gds_merge.py
# Streams the final DEF with the kit's cell layouts
# ============================================================================

import argparse

import klayout.db as db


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
    lef_options.lefdef_config = lef_config
    for path in args.lef[1:]:
        layout = db.Layout()
        layout.read(path, lef_options)
        for cell in list(layout.each_cell()):
            if cell.name in drawn:
                layout.delete_cell(cell.cell_index())
        if layout.cells() > 0:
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
