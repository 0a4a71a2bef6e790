# ============================================================================
# make_case.py
# Hand-off netlist with two unclocked flip-flops
# ============================================================================

import os
import re
import sys

views = os.environ["VIEWS_DIR"]
case = os.environ["CASE_DIR"]
flops = (os.environ.get("SPARE_PREFIX", "spare_") + "case_flop", "case_flop")

os.makedirs(case, exist_ok=True)

# The constraints and parasitics are read unchanged.
for name in ("ttu.spef", "ttu_func.sdc", "ttu_shift.sdc"):
    target = os.path.join(case, name)
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(os.path.join(views, name)), target)

# Both flip-flops are built as a spare is, with clock and data pins on one
# tie-low cell. Only the name prefix tells them apart.
with open(os.path.join(views, "ttu.v")) as source:
    text = source.read()
top = re.search(r"\bmodule\s+ttu\b", text)
end = text.find("endmodule", top.end()) if top else -1
if end < 0:
    sys.exit("make_case: no module ttu in the netlist")
added = "  wire case_tie;\n  TIELOx1_ASAP7_75t_L case_tielo (.L(case_tie));\n"
added += "".join(f"  DFFHQNx1_ASAP7_75t_L {name} (.CLK(case_tie), .D(case_tie));\n" for name in flops)
with open(os.path.join(case, "ttu.v"), "w") as target:
    target.write(text[:end] + added + text[end:])
print(f"make_case: {', '.join(flops)} added with clock pins tied low")
