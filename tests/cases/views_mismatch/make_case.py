# ============================================================================
# make_case.py
# Views with one output pin left out of one Liberty model
# ============================================================================

import os
import shutil
import sys

views = os.environ["VIEWS_DIR"]
case = os.environ["CASE_DIR"]
pin = "dn1_mark"

os.makedirs(case, exist_ok=True)
for name in ("ttu.v", "ttu.lef", "ttu_func_slow.lib"):
    shutil.copy(os.path.join(views, name), case)

# The shift model is read after the functional one, so the check must read
# each model's own pins and not the first one's.
with open(os.path.join(views, "ttu_shift_slow.lib")) as source:
    lines = source.readlines()

kept = []
depth = 0
removed = 0
for line in lines:
    if depth == 0 and line.strip().startswith(f'pin("{pin}")'):
        depth = line.count("{") - line.count("}")
        removed += 1
        continue
    if depth > 0:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)

if removed != 1:
    sys.exit(f"make_case: pin {pin} found {removed} times")

with open(os.path.join(case, "ttu_shift_slow.lib"), "w") as target:
    target.writelines(kept)
print(f"make_case: {pin} left out of ttu_shift_slow.lib, {len(lines) - len(kept)} lines")
