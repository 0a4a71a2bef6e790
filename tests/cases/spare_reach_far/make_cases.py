#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Layouts with spares taken away or cut short
# ============================================================================
"""Writes four faulty copies of a layout with spares into CASE_DIR:

    far.def        every spare within reach of the standard cell nearest the
                   die's centre removed, so that cell has none in reach
    no_gate.def    every spare clock gate removed
    swapped.def    the spare flip-flops swapped to RVT, as a flavour stage
                   that ignored the prefix would leave them
    cut.def        the file cut off inside its COMPONENTS section

run.sh beside this file makes them and runs the reach check on each.
"""

import os
import re
import sys
from pathlib import Path

good     = Path(os.environ.get("LAYOUT", "build/ttu/final.def"))
prefix   = os.environ.get("SPARE_PREFIX", "spare_")
case_dir = Path(os.environ.get("CASE_DIR", "build/ttu/spare_reach_far"))
case_dir.mkdir(parents=True, exist_ok=True)

# The bound is read from the check itself, so the case follows it.
check = Path("scripts/check_spare_reach.py").read_text()
reach = float(re.search(r"^REACH_LIMIT\s*=\s*([\d.]+)", check, re.M)[1])

text   = good.read_text()
start  = text.index("\nCOMPONENTS ")
end    = text.index("\nEND COMPONENTS", start)
header = text.index("\n", start + 1)
lines  = text[header + 1:end + 1].splitlines(keepends=True)

# ----------------------------------------------------------------------------
# Components by kind
# ----------------------------------------------------------------------------
units     = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
spares    = {}
logic     = []
for line in lines:
    match = placement.match(line)
    if match is None:
        continue
    name, master = match[1], match[2]
    where = (int(match[3]) / units, int(match[4]) / units)
    if name.startswith(prefix):
        spares[name] = (master, where)
    elif re.search(r"_ASAP7_75t_", master) and not re.match(r"(TAPCELL|FILLER|DECAP)", master):
        logic.append((name, where))
if not spares:
    sys.exit(f"make_cases: {good} holds no spare")

die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", text).groups()]
middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def write(name, removed):
    kept = [line for line in lines if not (placement.match(line) and placement.match(line)[1] in removed)]
    nets = re.sub(r"\(\s*(" + re.escape(prefix) + r"\S+)\s+\S+\s*\)",
                  lambda match: "" if match[1] in removed else match[0], text[end + 1:])
    (case_dir / name).write_text(text[:start] + f"\nCOMPONENTS {len(kept)} ;\n" + "".join(kept) + nets)
    print(f"{case_dir / name}: {len(removed)} spares removed")


# ----------------------------------------------------------------------------
# Faulty layouts
# ----------------------------------------------------------------------------
# Origins stand in for centres here. The target is a standard cell, so the
# margin of 5 um covers its half width and height and a spare's.
target, at = min(logic, key=lambda cell: distance(cell[1], middle))
write("far.def", {name for name, (_, where) in spares.items() if distance(where, at) <= reach + 5.0})
print(f"far.def: no spare within {reach:g} um of {target}")

write("no_gate.def", {name for name, (master, _) in spares.items() if master.startswith("ICG")})

swapped = re.compile(r"^(\s*-\s+" + re.escape(prefix) + r"\S+\s+(?:DFF|SDF)\w*_ASAP7_75t_)L\b", re.M)
(case_dir / "swapped.def").write_text(swapped.sub(r"\1R", text))
print(f"{case_dir / 'swapped.def'}: {len(swapped.findall(text))} spare flip-flops swapped to RVT")

cut = text.index("\n", (start + end) // 2)
(case_dir / "cut.def").write_text(text[:cut + 1])
print(f"{case_dir / 'cut.def'}: cut after {text.count(chr(10), 0, cut) + 1} lines")
