#!/usr/bin/env python3
# ============================================================================
# check_spare_reach.py
# Distance from every logic cell to each spare function
# ============================================================================
"""Usage: check_spare_reach.py [DEF]  (from the project's root, through make)

The layout is DEF, LAYOUT from the environment or build/ttu/final.def.
Cell outlines come from LEF_FILES, SLVT_LEF_FILES and RVT_LEF_FILES, which
the make include of the flow sets. The spares that the ECO's edit table
(ECO_EDITS, unset or empty for none) lists are in use and reach nothing.
"""

import os
import re
import sys
from pathlib import Path

import numpy

# Macros are no logic cells: a fix reaches an SRAM at its pins, which face
# the channels where the spares stand.
REACH_LIMIT  = 20.0          # um, Manhattan, cell centre to spare centre
SPARE_PREFIX = os.environ.get("SPARE_PREFIX", "spare_")

FUNCTIONS = {
    "INVx2_ASAP7_75t_L":    "inverter",
    "INVx4_ASAP7_75t_L":    "inverter",
    "BUFx2_ASAP7_75t_L":    "buffer",
    "BUFx4_ASAP7_75t_L":    "buffer",
    "NAND2x1_ASAP7_75t_L":  "nand2",
    "NOR2x1_ASAP7_75t_L":   "nor2",
    "AND2x2_ASAP7_75t_L":   "and2",
    "OR2x2_ASAP7_75t_L":    "or2",
    "XOR2x1_ASAP7_75t_L":   "xor2",
    "AOI21x1_ASAP7_75t_L":  "aoi21",
    "OAI21x1_ASAP7_75t_L":  "oai21",
    "AO22x1_ASAP7_75t_L":   "ao22",
    "SDFHx1_ASAP7_75t_L":   "scan_flop",
    "DFFHQNx1_ASAP7_75t_L": "flop",
    "ICGx1_ASAP7_75t_L":    "clock_gate",
}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"

LEFT_OUT = (("taps", re.compile(r"TAPCELL")),
            ("fill", re.compile(r"FILLER")),
            ("decaps", re.compile(r"DECAP")))

TURNED = {"E", "W", "FE", "FW"}


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------
table_path = os.environ.get("ECO_EDITS", "")
in_use     = {}
if table_path:
    try:
        table = Path(table_path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"edit table {table_path} cannot be read: {error}")
    connection = r"[^\s=,/]+=[^\s=,]+"
    taken_over = r"[^\s=,]+/[^\s=,/]+=[^\s=,]+"
    for number, line in enumerate(table, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            fail(f"{table_path} line {number}: {len(words)} columns, not 5")
        spare, function, inputs, output, taken = words
        if not spare.startswith(SPARE_PREFIX) or not re.fullmatch(r"[a-z][a-z0-9_]*", function):
            fail(f"{table_path} line {number}: {spare} {function} is not a spare and a function")
        if (not re.fullmatch(f"{connection}(,{connection})*", inputs) or not re.fullmatch(connection, output)
                or not re.fullmatch(f"-|{taken_over}(,{taken_over})*", taken)):
            fail(f"{table_path} line {number}: inputs, output or replaced connections not understood")
        if spare in in_use:
            fail(f"{table_path} line {number}: {spare} listed again, first on line {in_use[spare]}")
        in_use[spare] = number


# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------
lef_files = " ".join(os.environ.get(name, "") for name in ("LEF_FILES", "SLVT_LEF_FILES", "RVT_LEF_FILES")).split()
if not lef_files:
    fail("LEF_FILES is not set")

sizes  = {}
blocks = set()
for lef in map(Path, lef_files):
    if not lef.is_file():
        fail(f"LEF {lef} cannot be read")
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and macro:
            blocks.add(macro)
if not sizes:
    fail(f"no cell outline in {' '.join(lef_files)}")

# ----------------------------------------------------------------------------
# Components of the layout
# ----------------------------------------------------------------------------
layout = Path(sys.argv[1] if len(sys.argv) > 1 else os.environ.get("LAYOUT", "build/ttu/final.def"))
if not layout.is_file():
    fail(f"layout {layout} cannot be read")

placement  = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
components = []
units      = None
declared   = None
statement  = ""
inside     = False
with layout.open() as handle:
    for line in handle:
        if not inside:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match[1])
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match[1])
                inside = True
            continue
        if re.match(r"\s*END\s+COMPONENTS\b", line):
            inside = False
            break
        statement += line
        if ";" not in line:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{layout}: component line not understood: {statement.strip()[:120]}")
        match = placement.search(statement)
        components.append((words[1], words[2], match))
        statement = ""

if units is None:
    fail(f"{layout} has no UNITS DISTANCE line")
if declared is None or inside:
    fail(f"{layout} has no complete COMPONENTS section")
if len(components) != declared:
    fail(f"{layout} declares {declared} components and holds {len(components)}")

# ----------------------------------------------------------------------------
# Logic cells and spares
# ----------------------------------------------------------------------------
left_out   = {kind: 0 for kind, _ in LEFT_OUT}
logic      = []
spares     = {function: [] for function in dict.fromkeys(FUNCTIONS.values())}
used       = {function: 0 for function in spares}
found_used = set()
ties       = 0
unknown    = []
unplaced   = []
strangers  = []
macros     = 0
for name, master, match in components:
    kind = next((kind for kind, pattern in LEFT_OUT if pattern.match(master)), None)
    if kind:
        left_out[kind] += 1
        continue
    if master not in sizes:
        unknown.append(f"{name} ({master})")
        continue
    if match is None:
        unplaced.append(name)
        continue
    width, height = sizes[master]
    if match[3] in TURNED:
        width, height = height, width
    centre = (int(match[1]) / units + width / 2, int(match[2]) / units + height / 2)

    if name.startswith(SPARE_PREFIX):
        if name in in_use and master in FUNCTIONS:
            used[FUNCTIONS[master]] += 1
            found_used.add(name)
        elif master in FUNCTIONS:
            spares[FUNCTIONS[master]].append((name, centre))
        elif master == TIE_MASTER:
            ties += 1
        else:
            strangers.append(f"{name} ({master})")
        continue
    if master in blocks:
        macros += 1
        continue
    logic.append((name, centre))

if unknown:
    fail(f"{len(unknown)} components of a master without a LEF outline, first {unknown[0]}")
if unplaced:
    fail(f"{len(unplaced)} components not placed, first {unplaced[0]}")
absent = [name for name in in_use if name not in found_used]
if absent:
    fail(f"{len(absent)} spares of the edit table are not spare cells of {layout}, first {absent[0]}")

spare_count = sum(map(len, spares.values())) + len(in_use) + ties + len(strangers)
print(f"layout {layout}")
print(f"logic cells {len(logic)}")
print("left out of the logic cells: " + ", ".join(f"{kind} {count}" for kind, count in left_out.items())
      + f", macros {macros}, spares {spare_count}")
print(f"edit table {table_path or 'none'}, spares in use {len(in_use)}, left out of the spares of their functions")
print(f"spares {spare_count}, of them {ties} tie cells, by function:")

# ----------------------------------------------------------------------------
# Reach of each function
# ----------------------------------------------------------------------------
if not logic:
    fail(f"{layout} holds no logic cell")

cell_names   = [name for name, _ in logic]
cell_centres = numpy.array([centre for _, centre in logic])
missing      = []
beyond_bound = []
worst_reach  = None
far_cells    = numpy.zeros(len(logic), dtype=bool)
print(f"    {'function':<11} {'free':>6}  {'in use':>6}  {'worst um':>8}  {'beyond':>6}  {'nearest spare':<24}  "
      "logic cell at x, y um")
for function, found in spares.items():
    if not found:
        print(f"    {function:<11} {0:>6}  {used[function]:>6}")
        missing.append(function)
        continue
    spare_centres = numpy.array([centre for _, centre in found])
    nearest = numpy.empty(len(logic))
    chosen  = numpy.empty(len(logic), dtype=int)
    for first in range(0, len(logic), 20000):
        block = cell_centres[first:first + 20000]
        distance = (numpy.abs(block[:, None, 0] - spare_centres[None, :, 0])
                    + numpy.abs(block[:, None, 1] - spare_centres[None, :, 1]))
        chosen[first:first + len(block)] = distance.argmin(axis=1)
        nearest[first:first + len(block)] = distance.min(axis=1)
    worst  = int(nearest.argmax())
    beyond = int((nearest > REACH_LIMIT).sum())
    far_cells |= nearest > REACH_LIMIT
    x, y   = cell_centres[worst]
    print(f"    {function:<11} {len(found):>6}  {used[function]:>6}  {nearest[worst]:>8.2f}  {beyond:>6}  "
          f"{found[chosen[worst]][0]:<24}  {cell_names[worst]} at {x:.2f}, {y:.2f}")
    if beyond:
        beyond_bound.append(function)
    if worst_reach is None or nearest[worst] > worst_reach[0]:
        worst_reach = (nearest[worst], function, cell_names[worst])

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
misses = []
if missing:
    misses.append(f"no spare {', '.join(missing)}")
if beyond_bound:
    distance, function, cell = worst_reach
    misses.append(f"{int(far_cells.sum())} logic cells beyond {REACH_LIMIT:g} um of a spare of "
                  f"{len(beyond_bound)} functions, worst {distance:.2f} um ({function}) at {cell}")
if strangers:
    misses.append(f"{len(strangers)} spares of a master outside the cluster, first {strangers[0]}")
if misses:
    fail(", ".join(misses))
print(f"PASS: every logic cell within {REACH_LIMIT:g} um of a spare of each function")
