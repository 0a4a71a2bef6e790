#!/usr/bin/env python3
# ============================================================================
# make_case.py
# ECO views with a looped gate and an unclocked flip-flop
# ============================================================================
"""Writes into CASE_DIR an edit table and the views that it makes of the
base views in VIEWS_DIR, with two faults on spares that the table lists:

    the first row with inputs both on and off its cluster's tie net takes
    its first tied input from its own output, a combinational loop through
    the gate
    the flip-flop of that cluster is taken into use with its data input on
    the gate's first untied input and its clock left on the tie net

and columns.tsv, a table with a row of four columns.
"""

import os
import re
import subprocess
import sys
from pathlib import Path

views  = Path(os.environ["VIEWS_DIR"])
case   = Path(os.environ["CASE_DIR"])
table  = Path(os.environ.get("ECO_EDITS") or "eco/edits.tsv")
prefix = os.environ.get("SPARE_PREFIX", "spare_")
case.mkdir(parents=True, exist_ok=True)

lines = table.read_text().splitlines(keepends=True)
for number, line in enumerate(lines):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    spare, function, inputs, output, taken = words
    tie = [item for item in inputs.split(",") if re.fullmatch(re.escape(prefix) + r"c\d+_tie", item.split("=")[1])]
    free = [item for item in inputs.split(",") if item not in tie]
    if tie and free:
        break
else:
    sys.exit(f"make_case: no row of {table} has inputs both on and off a tie net")

# The gate's tie input on its own output
pin, tie_net = tie[0].split("=")
net = output.split("=")[1]
looped = inputs.replace(f"{pin}={tie_net}", f"{pin}={net}", 1)
lines[number] = f"{spare} {function} {looped} {output} {taken}\n"

# The cluster's flip-flop, clock still tied
cluster = re.match(re.escape(prefix) + r"c\d+_", spare)[0]
flop = cluster + "flop"
data = free[0].split("=")[1]
lines.append(f"{flop} flop D={data},CLK={tie_net} QN=case_{flop}_q -\n")
(case / "edits.tsv").write_text("".join(lines))
(case / "columns.tsv").write_text(f"{spare} {function} {inputs} {output}\n")
print(f"make_case: {spare}/{pin} on its output {net}, {flop} in use with CLK on {tie_net}")

# Netlist and parasitics with the table applied, constraints unchanged
subprocess.run([sys.executable, "tests/cases/scan_broken/eco_netlist.py", str(views / "ttu.v"), str(case / "edits.tsv"),
                str(case / "ttu.v"), str(views / "ttu.spef"), str(case / "ttu.spef")], check=True)
for name in ("ttu_func.sdc", "ttu_shift.sdc"):
    target = case / name
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to((views / name).resolve())
(case / "faults.txt").write_text(f"{spare}/{pin}\n{flop}/CLK\n")
