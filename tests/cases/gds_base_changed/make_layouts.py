# ============================================================================
# make_layouts.py
# Small layouts with metal, base mask and layer edits
# ============================================================================
"""Writes into WORK_DIR a base layout and four edits of it:

    base.gds     a top cell with four instances of a cell drawn on well,
                 gate, V0, M1 and boundary, M2 and V1 wires and an M2 label
    metal.gds    one M2 wire lengthened, one added with its V1 via, and the
                 label moved
    masks.gds    the middle gate of the cell shortened by 10 nm
    unnamed.gds  one box on 4/0, which the kit's map does not name
    no_v0.gds    the cell without its V0 shape
"""

import os
from pathlib import Path

import klayout.db as db

WORK_DIR = Path(os.environ.get("WORK_DIR", "build/cases/gds_base_changed"))

WELL     = (1, 0)
GATE     = (7, 0)
V0       = (18, 0)
M1       = (19, 0)
M2       = (20, 0)
M2_LABEL = (20, 2)
V1       = (21, 0)
BOUNDARY = (100, 0)
UNNAMED  = (4, 0)


def layout(edit):
    target = db.Layout()
    target.dbu = 0.00025

    def layer(spec):
        return target.layer(*spec)

    # Cell with base masks and M1
    cell = target.create_cell("case_cell")
    cell.shapes(layer(BOUNDARY)).insert(db.DBox(0, 0, 0.324, 0.270))
    cell.shapes(layer(WELL)).insert(db.DBox(0, 0.135, 0.324, 0.270))
    for x in (0.081, 0.135, 0.189):
        gate = db.DBox(x - 0.010, 0.020, x + 0.010, 0.250)
        if edit == "masks" and x == 0.135:
            gate = db.DBox(x - 0.010, 0.030, x + 0.010, 0.250)
        cell.shapes(layer(GATE)).insert(gate)
    if edit != "no_v0":
        cell.shapes(layer(V0)).insert(db.DBox(0.097, 0.123, 0.119, 0.147))
    cell.shapes(layer(M1)).insert(db.DBox(0.090, 0.036, 0.126, 0.234))

    # Top with instances and routing
    top = target.create_cell("case_top")
    for column in range(2):
        for row in range(2):
            placement = db.DCplxTrans(1, 0, row == 1, 0.324 * column, 0.540 * row)
            top.insert(db.DCellInstArray(cell.cell_index(), placement))

    wire_end = 0.600 if edit == "metal" else 0.500
    top.shapes(layer(M2)).insert(db.DPath([db.DPoint(0.108, 0.135), db.DPoint(wire_end, 0.135)], 0.018))
    top.shapes(layer(V1)).insert(db.DBox(0.099, 0.126, 0.117, 0.144))
    if edit == "metal":
        top.shapes(layer(M2)).insert(db.DPath([db.DPoint(0.432, 0.405), db.DPoint(0.600, 0.405)], 0.018))
        top.shapes(layer(V1)).insert(db.DBox(0.423, 0.396, 0.441, 0.414))
    label_x = 0.450 if edit == "metal" else 0.300
    top.shapes(layer(M2_LABEL)).insert(db.DText("net_a", db.DTrans(db.DVector(label_x, 0.135))))

    if edit == "unnamed":
        top.shapes(layer(UNNAMED)).insert(db.DBox(0, 0, 0.100, 0.100))
    return target


WORK_DIR.mkdir(parents=True, exist_ok=True)
for edit in ("base", "metal", "masks", "unnamed", "no_v0"):
    layout(edit).write(str(WORK_DIR / f"{edit}.gds"))
