#!/usr/bin/env python3
# ============================================================================
# def_splice.py
# Puts routed nets of one DEF into another
# ============================================================================
"""Usage: def_splice.py TARGET.def ROUTED.def NETS.txt OUT.def

Each net of NETS.txt takes its entry in the NETS section of TARGET from
ROUTED. The pins of the two entries must agree, and every listed net must be
routed in ROUTED; the rest of TARGET is copied unchanged.
"""

import re
import sys
from pathlib import Path


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: def_splice.py TARGET.def ROUTED.def NETS.txt OUT.def")
target, routed, listing, out = map(Path, sys.argv[1:])
for path in (target, routed, listing):
    if not path.is_file():
        fail(f"{path} cannot be read")
names = [line.strip() for line in listing.read_text().splitlines() if line.strip()]
if not names:
    fail(f"{listing} lists no net")


def net_entries(lines, path):
    """Start and end line of each NETS entry by net name."""
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if not inside:
            inside = re.match(r"NETS\s+\d+\s*;", line) is not None
            continue
        if line.startswith("END NETS"):
            return entries
        if start is None:
            if not line.lstrip().startswith("- "):
                fail(f"{path}:{number + 1}: net entry not understood")
            start = number
        if line.rstrip().endswith(";"):
            name = lines[start].split()[1].replace("\\", "")
            entries[name] = (start, number + 1)
            start = None
    fail(f"{path} has no complete NETS section")


def pins(entry):
    text = " ".join(entry).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


target_lines = target.read_text().splitlines(keepends=True)
routed_lines = routed.read_text().splitlines(keepends=True)
target_nets = net_entries(target_lines, target)
routed_nets = net_entries(routed_lines, routed)

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
replacement = {}
for name in names:
    if name not in target_nets:
        fail(f"net {name} is not in {target}")
    if name not in routed_nets:
        fail(f"net {name} is not in {routed}")
    start, end = routed_nets[name]
    entry = routed_lines[start:end]
    if "+ ROUTED" not in "".join(entry):
        fail(f"net {name} is not routed in {routed}")
    first, last = target_nets[name]
    if pins(entry) != pins(target_lines[first:last]):
        fail(f"net {name} has other pins in {routed} than in {target}")
    replacement[first] = (last, entry)

with out.open("w") as handle:
    number = 0
    while number < len(target_lines):
        if number in replacement:
            last, entry = replacement[number]
            handle.writelines(entry)
            number = last
        else:
            handle.write(target_lines[number])
            number += 1
print(f"def_splice: {len(names)} nets of {routed} spliced into {out}")
