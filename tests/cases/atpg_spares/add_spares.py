#!/usr/bin/env python3
# ============================================================================
# add_spares.py
# Adds spare cell clusters to a copy of a netlist
# ============================================================================
"""python3 tests/cases/atpg_spares/add_spares.py NETLIST OUTPUT CLUSTERS [MODULE]

Cluster 0 goes in front of the module's first instance, the last one in
front of endmodule and the others evenly between, as a layout tool that
sorts its instances would place them. Cluster 0 writes its open outputs as
.Y(), the others leave them out.
"""

import re
import sys
from pathlib import Path

# Local name, master, inputs and output of each cell but the tie cell
CLUSTER = [
    ("inv2",   "INVx2",    ["A"],                      "Y"),
    ("inv4",   "INVx4",    ["A"],                      "Y"),
    ("buf2",   "BUFx2",    ["A"],                      "Y"),
    ("buf4",   "BUFx4",    ["A"],                      "Y"),
    ("nand2",  "NAND2x1",  ["A", "B"],                 "Y"),
    ("nor2",   "NOR2x1",   ["A", "B"],                 "Y"),
    ("and2",   "AND2x2",   ["A", "B"],                 "Y"),
    ("or2",    "OR2x2",    ["A", "B"],                 "Y"),
    ("xor2",   "XOR2x1",   ["A", "B"],                 "Y"),
    ("aoi21",  "AOI21x1",  ["A1", "A2", "B"],          "Y"),
    ("oai21",  "OAI21x1",  ["A1", "A2", "B"],          "Y"),
    ("ao22_0", "AO22x1",   ["A1", "A2", "B1", "B2"],   "Y"),
    ("ao22_1", "AO22x1",   ["A1", "A2", "B1", "B2"],   "Y"),
    ("sdfh",   "SDFHx1",   ["CLK", "D", "SE", "SI"],   "QN"),
    ("dff",    "DFFHQNx1", ["CLK", "D"],               "QN"),
    ("icg",    "ICGx1",    ["CLK", "ENA", "SE"],       "GCLK"),
]
FLAVOUR  = "_ASAP7_75t_L"
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module"}


def cluster(number, open_pins):
    prefix = f"spare_c{number:02d}"
    tie = f"{prefix}_tie"
    lines = [f" wire {tie};", f" TIELOx1{FLAVOUR} {prefix}_tielo (.L({tie}));"]
    for name, master, inputs, output in CLUSTER:
        pins = [f".{pin}({tie})" for pin in inputs]
        if open_pins:
            pins.append(f".{output}()")
        lines.append(f" {master}{FLAVOUR} {prefix}_{name} ({', '.join(pins)});")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    source, target, count = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
    module = sys.argv[4] if len(sys.argv) == 5 else "ttu"
    text = source.read_text()

    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if header is None:
        sys.exit(f"add_spares: {source} holds no module {module}")
    body_start = text.index(";", header.end()) + 1
    body_end = text.index("endmodule", body_start)
    starts = [match.start() for match in INSTANCE.finditer(text, body_start, body_end)
              if match[1] not in KEYWORDS]
    if not starts or count < 1:
        sys.exit(f"add_spares: no instance in module {module}, or no cluster asked for")

    places = [starts[0] if number == 0 else body_end if number == count - 1
              else starts[number * len(starts) // (count - 1)] for number in range(count)]
    pieces = []
    position = 0
    for number, place in sorted(enumerate(places), key=lambda item: (item[1], item[0])):
        pieces.append(text[position:place])
        pieces.append(cluster(number, number == 0))
        position = place
    pieces.append(text[position:])
    target.write_text("".join(pieces))
    print(f"add_spares: {count} clusters of {len(CLUSTER) + 1} cells into {target}")


if __name__ == "__main__":
    main()
