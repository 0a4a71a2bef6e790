#!/usr/bin/env python3
# ============================================================================
# make_tables.py
# Edit tables that take spares the reach depends on
# ============================================================================
"""Writes five edit tables into CASE_DIR, from the good layout's check log
(CASE_DIR/good.log) and the layout itself:

    and2_used.tsv   the AND2, the only one of its cluster, nearest to the
                    logic cell worst placed for AND2
    ao22_pair.tsv   both AO22 cells of the cluster nearest to the logic
                    cell worst placed for AO22
    absent.tsv      a spare that the layout does not hold
    columns.tsv     a row of four columns
    nets.tsv        a row whose output is no PIN=NET

run.sh beside this file runs the reach check with each.
"""

import os
import re
import sys
from pathlib import Path

layout   = Path(os.environ.get("LAYOUT", "build/ttu/final.def"))
prefix   = os.environ.get("SPARE_PREFIX", "spare_")
case_dir = Path(os.environ.get("CASE_DIR", "build/ttu/spare_reach_used"))
log      = (case_dir / "good.log").read_text()


def nearest(function):
    match = re.search(r"^\s+" + function + r"\s+\d+\s+\d+\s+[\d.]+\s+\d+\s+(\S+)", log, re.M)
    if match is None:
        sys.exit(f"make_tables: no {function} line in {case_dir / 'good.log'}")
    return match[1]


def row(spare, function, pins, output):
    inputs = ",".join(f"{pin}=case_{spare}_{pin.lower()}" for pin in pins)
    return f"{spare:<22} {function:<8} {inputs:<64} {output}=case_{spare}_out  -\n"


header = f"# {'spare':<20} {'function':<8} {'inputs':<64} output  replaces\n"

# The AND2 nearest to the worst cell
and2 = nearest("and2")
(case_dir / "and2_used.tsv").write_text(header + row(and2, "and2", ("A", "B"), "Y"))
print(f"and2_used.tsv: {and2}")

# Both AO22 cells of the cluster nearest to the worst cell
cluster = re.match(re.escape(prefix) + r"c\d+_", nearest("ao22"))
if cluster is None:
    sys.exit(f"make_tables: {nearest('ao22')} belongs to no cluster")
pair = sorted(set(re.findall(r"^\s*-\s+(" + re.escape(cluster[0]) + r"\S+)\s+AO22x1_", layout.read_text(), re.M)))
if len(pair) != 2:
    sys.exit(f"make_tables: cluster {cluster[0]} holds {len(pair)} AO22 cells, not 2")
(case_dir / "ao22_pair.tsv").write_text(header + "".join(row(name, "and2", ("A1", "A2", "B1", "B2"), "Y")
                                                        for name in pair))
print(f"ao22_pair.tsv: {', '.join(pair)}")

# Tables that must not be read as valid
(case_dir / "absent.tsv").write_text(header + row(f"{prefix}c999_and2", "and2", ("A", "B"), "Y"))
(case_dir / "columns.tsv").write_text(header + f"{and2} and2 A=case_a,B=case_b Y=case_y\n")
(case_dir / "nets.tsv").write_text(header + f"{and2} and2 A=case_a,B=case_b case_y -\n")
