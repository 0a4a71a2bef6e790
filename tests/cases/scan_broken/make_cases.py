#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Netlists with one scan fault each
# ============================================================================
"""Writes seven faulty copies of a stitched netlist into WORK_DIR, and,
where ECO_EDITS names an edit table, two netlists with it applied:

    si_open.v        one flip-flop's scan input left open, so its chain
                     breaks
    se_held.v        one flip-flop's scan enable tied low, so it loads its
                     data input during shift while the chain still traces
                     whole
    si_logic.v       scan_in[0] also drives a logic gate, which the
                     functional constraints' false path from the scan
                     inputs would hide
    unchained.v      two scan flip-flops on no chain with every input tied
                     low, one a spare by its name and one not
    clock_tied.v     one flip-flop's clock pin tied low, while its chain
                     still traces whole
    spare_se_open.v  a spare scan flip-flop with its scan enable left open
    output_gate_closed.v
                     the test_mode input of scan output 0's gate tied low,
                     so the gate holds the scan output at 0
    eco.v            the ECO netlist, which must pass with the table and
                     fail without it
    gate_closed.v    the ECO netlist with the test_mode input of the
                     first scan output's gate moved to its cluster's
                     tie-low net, so the gate holds the scan output at 0
    columns.tsv      an edit table with a row of four columns

run.sh beside this file makes them and runs the scan shift test on each.
"""

import os
import re
import subprocess
import sys
from pathlib import Path

netlist  = Path(os.environ.get("NETLIST", "build/ttu/final.v"))
work_dir = Path(os.environ.get("WORK_DIR", "build/ttu/scan_cases"))
work_dir.mkdir(parents=True, exist_ok=True)

text = netlist.read_text()

# The hundredth scan flip-flop of the netlist is the one altered.
flops = list(re.finditer(r"SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
victim = flops[99]
pins = victim[2]

cuts = {
    "si_open.v": re.sub(r"\.SI\([^)]*\)", ".SI()", pins),
    "se_held.v": re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", pins),
}
for name, changed in cuts.items():
    faulty = text[:victim.start(2)] + changed + text[victim.end(2):]
    (work_dir / name).write_text(faulty)
    print(f"{work_dir / name}: {victim[1]} altered")

# A tie-low cell for the flip-flops below
prefix = os.environ.get("SPARE_PREFIX", "spare_")
tie = ("  wire case_tie;\n"
       "  TIELOx1_ASAP7_75t_L case_tielo (.L(case_tie));\n")
body_end = text.index("endmodule", text.index("module ttu"))

extra = "".join(f"  SDFHx1_ASAP7_75t_L {name} (.CLK(case_tie), .D(case_tie), .SE(case_tie), .SI(case_tie));\n"
                for name in (f"{prefix}case_sdfh", "case_sdfh"))
(work_dir / "unchained.v").write_text(text[:body_end] + tie + extra + text[body_end:])
print(f"{work_dir / 'unchained.v'}: {prefix}case_sdfh and case_sdfh added on no chain")

loose = f"  SDFHx1_ASAP7_75t_L {prefix}case_se (.CLK(case_tie), .D(case_tie), .SI(case_tie));\n"
(work_dir / "spare_se_open.v").write_text(text[:body_end] + tie + loose + text[body_end:])
print(f"{work_dir / 'spare_se_open.v'}: {prefix}case_se added with SE open")

tied = re.sub(r"\.CLK\([^)]*\)", ".CLK(case_tie)", pins)
faulty = text[:victim.start()] + tie + text[victim.start():victim.start(2)] + tied + text[victim.end(2):]
(work_dir / "clock_tied.v").write_text(faulty)
print(f"{work_dir / 'clock_tied.v'}: {victim[1]} clock pin tied low")

probe = ("  AND2x2_ASAP7_75t_L scan_probe (\n"
         "    .A(scan_in[0]),\n"
         "    .B(scan_en),\n"
         "    .Y(scan_probe_y)\n"
         "  );\n")
(work_dir / "si_logic.v").write_text(text[:body_end] + "  wire scan_probe_y;\n" + probe + text[body_end:])
print(f"{work_dir / 'si_logic.v'}: scan_probe added on scan_in[0]")

# A scan output gate held closed
gate = re.search(r"\n\s*AND2\w+\s+scan_out_gate_0\s*\((.*?)\);", text, re.S)
if gate is None:
    sys.exit("make_cases: no scan output gate scan_out_gate_0")
closed = re.sub(r"\.B\([^)]*\)", ".B(case_tie)", gate[1])
faulty = text[:gate.start()] + "\n" + tie + text[gate.start() + 1:gate.start(1)] + closed + text[gate.end(1):]
(work_dir / "output_gate_closed.v").write_text(faulty)
print(f"{work_dir / 'output_gate_closed.v'}: scan_out_gate_0 B tied low")

# ----------------------------------------------------------------------------
# ECO netlists
# ----------------------------------------------------------------------------
if not os.environ.get("ECO_EDITS"):
    sys.exit(0)
table = Path(os.environ["ECO_EDITS"])
eco = work_dir / "eco.v"
subprocess.run([sys.executable, str(Path(__file__).with_name("eco_netlist.py")), str(netlist), str(table), str(eco)],
               check=True)

# The gate is the first row that takes over the input of a scan port buffer.
# Its inputs on neither the chain tail nor a tie net carry test_mode.
rows = [line.split() for line in table.read_text().splitlines() if line.split() and not line.startswith("#")]
text = eco.read_text()
for spare, function, inputs, output, taken in rows:
    if taken == "-":
        continue
    target, old = taken.split(",")[0].split("=")
    instance = target.rsplit("/", 1)[0]
    driver = re.search(r"\n\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if driver and re.search(r"\.Y\(scan_out\[\d+\]\)", driver[1]):
        break
else:
    sys.exit(f"make_cases: no row of {table} takes over a scan port buffer")

cluster = re.match(re.escape(prefix) + r"(c\d+)_", spare)
if cluster is None:
    sys.exit(f"make_cases: {spare} belongs to no cluster")
tie_net = f"{prefix}{cluster[1]}_tie"
gate = re.search(r"\n\s*\w+\s+" + re.escape(spare) + r"\s*\((.*?)\);", text, re.S)
closed = gate[1]
moved = []
for item in inputs.split(","):
    pin, net = item.split("=")
    if net != old and not re.fullmatch(re.escape(prefix) + r"c\d+_tie", net):
        closed = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({tie_net})", closed)
        moved.append(pin)
if not moved:
    sys.exit(f"make_cases: {spare} has no input beside the chain tail and the tie net")
(work_dir / "gate_closed.v").write_text(text[:gate.start(1)] + closed + text[gate.end(1):])
(work_dir / "gate_closed.txt").write_text(spare + "\n")
print(f"{work_dir / 'gate_closed.v'}: {spare} {', '.join(moved)} moved to {tie_net}")

# A table row of four columns
(work_dir / "columns.tsv").write_text(f"{spare} {function} {inputs} {output}\n")
