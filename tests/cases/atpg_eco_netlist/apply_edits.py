#!/usr/bin/env python3
# ============================================================================
# apply_edits.py
# Netlist copy with the edit table's spares wired
# ============================================================================
"""python3 tests/cases/atpg_eco_netlist/apply_edits.py NETLIST TABLE OUTPUT

Each row's spare gets its inputs and output as the table gives them, and
every pin that the row takes over moves from its old net to the output net,
which is declared as a wire. The netlist stands in for the one that the ECO
stage writes from its database.
"""

import re
import sys
from pathlib import Path


def reference(net):
    return net + " " if net.startswith("\\") else net


def statement(text, instance):
    """Start and end of the statement of an instance."""
    name = instance.lstrip("\\")
    plain = re.fullmatch(r"[A-Za-z_][\w$]*", name)
    pattern = re.escape(name) if plain else r"\\" + re.escape(name) + r"\s"
    match = re.search(r"^[ \t]*[A-Za-z_]\w*[ \t]+" + pattern + r"\s*\(", text, re.M)
    if match is None:
        sys.exit(f"apply_edits: the netlist holds no instance {instance}")
    return match.start(), text.index(";", match.end())


def connect(text, instance, pin, net, old=None):
    start, end = statement(text, instance)
    cell = text[start:end]
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", cell)
    if found is None:
        if old is not None:
            sys.exit(f"apply_edits: {instance} has no pin {pin}")
        close = cell.rindex(")")
        cell = cell[:close] + f",\n    .{pin}({reference(net)})" + cell[close:]
    else:
        if old is not None and found[1].strip() != old:
            sys.exit(f"apply_edits: {instance}/{pin} is on {found[1].strip()}, not on {old}")
        cell = cell[:found.start()] + f".{pin}({reference(net)})" + cell[found.end():]
    return text[:start] + cell + text[end:]


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    text = Path(sys.argv[1]).read_text()
    wires = []
    rows = 0
    for line in Path(sys.argv[2]).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            sys.exit(f"apply_edits: row '{line}' has {len(words)} columns")
        spare, _, inputs, output, replaces = words
        for item in inputs.split(","):
            pin, net = item.split("=")
            text = connect(text, spare, pin, net)
        pin, net = output.split("=")
        text = connect(text, spare, pin, net)
        if not re.search(r"^\s*wire\s+" + re.escape(reference(net)) + r"\s*;", text, re.M):
            wires.append(net)
        if replaces != "-":
            for item in replaces.split(","):
                place, old = item.split("=")
                instance, moved = place.rsplit("/", 1)
                text = connect(text, instance, moved, net, old)
        rows += 1
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S)
    declared = "".join(f" wire {reference(net)};\n" for net in wires)
    text = text[:header.end()] + "\n" + declared + text[header.end():]
    Path(sys.argv[3]).write_text(text)
    print(f"apply_edits: {rows} rows applied, {len(wires)} wires added into {sys.argv[3]}")


if __name__ == "__main__":
    main()
