#!/usr/bin/env python3
# ============================================================================
# eco_compare.py
# ECO layout against its base, cell by cell and net by net
# ============================================================================
"""Usage: eco_compare.py BASE.def ECO.def EDITS.tsv NETS.txt

Every component (master, place, orientation, status), pin, special net and
section of the base must stand unchanged in the ECO; nets may differ only
where NETS.txt lists them, and there the pins must move exactly as the edit
table says. Prints the spares in use and the count of rerouted nets.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: eco_compare.py BASE.def ECO.def EDITS.tsv NETS.txt")
base_path, eco_path, edits_path, nets_path = map(Path, sys.argv[1:])
for path in (base_path, eco_path, edits_path, nets_path):
    if not path.is_file():
        fail(f"{path} cannot be read")


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def sections(path):
    """Header lines and, for each section, its statements by name."""
    header, parts, order = [], {}, []
    current = None
    statement = ""
    for line in path.read_text().splitlines():
        if current is None:
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|REGIONS|GROUPS|NONDEFAULTRULES)\s+\d+\s*;", line)
            if match:
                current = match[1]
                parts[current] = {}
                order.append(current)
            elif not line.startswith(("END DESIGN", "#")):
                header.append(line)
            continue
        if line.startswith(f"END {current}"):
            if statement.strip():
                fail(f"{path}: section {current} ends inside a statement")
            current = None
            continue
        statement += line.strip() + " "
        if line.rstrip().endswith(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                fail(f"{path}: {current} statement not understood: {statement[:100]}")
            parts[current][words[1].replace("\\", "")] = statement.strip()
            statement = ""
    if current is not None:
        fail(f"{path}: section {current} not closed")
    return header, parts, order


base_header, base, base_order = sections(base_path)
eco_header, eco, eco_order = sections(eco_path)

misses = []
if base_header != eco_header:
    changed = [line for line in eco_header if line not in base_header][:3]
    misses.append(f"header lines differ: {changed}")
if base_order != eco_order:
    misses.append(f"sections {base_order} against {eco_order}")
for section in base_order:
    if section == "NETS":
        continue
    if base[section] != eco.get(section):
        names = [name for name in set(base[section]) | set(eco.get(section, {}))
                 if base[section].get(name) != eco.get(section, {}).get(name)]
        misses.append(f"{section}: {len(names)} statements differ, first {sorted(names)[:3]}")

# ----------------------------------------------------------------------------
# Nets against the edit table
# ----------------------------------------------------------------------------
def pins(statement):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]))


listed = {line.strip() for line in nets_path.read_text().splitlines() if line.strip()}
moves = defaultdict(lambda: [set(), set()])
spares = []
for line in edits_path.read_text().splitlines():
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    words = line.split()
    if len(words) != 5:
        fail(f"{edits_path}: a row has not five columns: {line}")
    spare, function, inputs, output, replaces = words
    tie = "_".join(spare.split("_")[:2]) + "_tie"
    out_pin, out_net = output.split("=")
    spares.append((spare, function, out_net))
    moves[out_net][1].add((spare, out_pin))
    for pair in inputs.split(","):
        pin, net = pair.split("=")
        if net != tie:
            moves[tie][0].add((spare, pin))
            moves[net][1].add((spare, pin))
    if replaces != "-":
        for pair in replaces.split(","):
            target, old = pair.split("=")
            inst, pin = target.split("/")
            moves[old][0].add((inst, pin))
            moves[out_net][1].add((inst, pin))

if set(moves) != listed:
    misses.append(f"nets of the table {sorted(set(moves) ^ listed)[:4]} and of {nets_path} disagree")

rerouted = 0
for name in sorted(set(base["NETS"]) | set(eco["NETS"])):
    before = base["NETS"].get(name)
    after = eco["NETS"].get(name)
    if before == after:
        continue
    if name not in listed:
        misses.append(f"net {name} differs but is not in the table")
        continue
    rerouted += 1
    if after is None:
        misses.append(f"net {name} is missing in the ECO")
        continue
    removed, added = moves[name]
    expected = (pins(before) if before else set()) - removed | added
    if pins(after) != expected:
        misses.append(f"net {name}: pins {sorted(pins(after) ^ expected)[:4]} differ from the table")
    if "+ ROUTED" not in after:
        misses.append(f"net {name} is not routed in the ECO")

# ----------------------------------------------------------------------------
# Wire of the rerouted nets
# ----------------------------------------------------------------------------
def wire_length(statement):
    """Length in DEF units of a net's routed segments, vias left out."""
    total = 0
    body = statement[statement.find("+ ROUTED"):] if statement and "+ ROUTED" in statement else ""
    for path in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", path):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


wire_before = sum(wire_length(base["NETS"].get(name)) for name in listed)
wire_after = sum(wire_length(eco["NETS"].get(name)) for name in listed)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
components = base.get("COMPONENTS", {})
print(f"base {base_path}, ECO {eco_path}")
print(f"components {len(components)}, unchanged {sum(eco['COMPONENTS'].get(n) == s for n, s in components.items())}")
print(f"spares in use {len(spares)}:")
for spare, function, net in spares:
    place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", components.get(spare, ""))
    where = f"{int(place[1]) / 1000:8.3f} {int(place[2]) / 1000:8.3f} {place[3]}" if place else "not placed"
    print(f"    {spare:<22} {function:<8} {where:<26} output {net}")
print(f"nets rerouted {rerouted} of {len(listed)} in the table, nets in the ECO {len(eco['NETS'])}, "
      f"in the base {len(base['NETS'])}")
print(f"wire of the rerouted nets {wire_after / 1000:.1f} um, in the base {wire_before / 1000:.1f} um, "
      f"added {(wire_after - wire_before) / 1000:.1f} um")
if misses:
    fail("; ".join(misses))
print("PASS: every base cell, pin and special net unchanged, nets changed only as the table says")
