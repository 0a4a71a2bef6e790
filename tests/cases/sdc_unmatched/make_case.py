# ============================================================================
# make_case.py
# Hand-off constraints with a renamed port and a dropped clock
# ============================================================================

import os
import re
import sys

views = os.environ["VIEWS_DIR"]
case = os.environ["CASE_DIR"]
port = "dn1_mark"
renamed = "dn1_marker"
clock = "aclk_out"

os.makedirs(case, exist_ok=True)

# The netlist and parasitics are read unchanged.
for name in ("ttu.v", "ttu.spef"):
    target = os.path.join(case, name)
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(os.path.join(views, name)), target)


def rewrite(name, edit):
    with open(os.path.join(views, name)) as source:
        lines = source.readlines()
    kept, changed = edit(lines)
    with open(os.path.join(case, name), "w") as target:
        target.writelines(kept)
    return changed


# The timer only warns about a port that matches nothing and reads on, so
# the check must see that warning.
def rename_port(lines):
    load = f"set_load -pin_load 4.0000 [get_ports {{{port}}}]\n"
    if lines.count(load) != 1:
        sys.exit(f"make_case: set_load of {port} found {lines.count(load)} times")
    return [line.replace(f"{{{port}}}", f"{{{renamed}}}") if line == load else line for line in lines], 1


# Every line that defines or sets the clock goes, so that the file still
# reads back without a message.
def drop_clock(lines):
    definition = re.compile(
        rf"^(create_generated_clock -name {clock} |set_clock_uncertainty .* {clock}$"
        rf"|set_propagated_clock \[get_clocks {{{clock}}}\]$)")
    kept = [line for line in lines if not definition.match(line)]
    return kept, len(lines) - len(kept)


rewrite("ttu_func.sdc", rename_port)
dropped = rewrite("ttu_shift.sdc", drop_clock)
if dropped != 4:
    sys.exit(f"make_case: {dropped} lines of clock {clock} in ttu_shift.sdc, expected 4")
print(f"make_case: {port} renamed {renamed} in ttu_func.sdc, clock {clock} left out of ttu_shift.sdc")
