#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Netlists with one scan fault each
# ============================================================================
"""Writes six faulty copies of a stitched netlist into WORK_DIR:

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

run.sh beside this file makes them and runs the scan shift test on each.
"""

import os
import re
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
