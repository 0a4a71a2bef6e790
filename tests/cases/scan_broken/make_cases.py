#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Netlists with one scan flip-flop cut or held
# ============================================================================
"""Writes three faulty copies of a stitched netlist into WORK_DIR:

    si_open.v    one flip-flop's scan input left open, so its chain breaks
    se_held.v    one flip-flop's scan enable tied low, so it loads its data
                 input during shift while the chain still traces whole
    si_logic.v   scan_in[0] also drives a logic gate, which the functional
                 constraints' false path from the scan inputs would hide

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

probe = ("  AND2x2_ASAP7_75t_L scan_probe (\n"
         "    .A(scan_in[0]),\n"
         "    .B(scan_en),\n"
         "    .Y(scan_probe_y)\n"
         "  );\n")
body_end = text.index("endmodule", text.index("module ttu"))
(work_dir / "si_logic.v").write_text(text[:body_end] + "  wire scan_probe_y;\n" + probe + text[body_end:])
print(f"{work_dir / 'si_logic.v'}: scan_probe added on scan_in[0]")
