#!/usr/bin/env python3
# ============================================================================
# check_coverage.py
# Holds the patterns' stuck-at test coverage to a bound
# ============================================================================
"""Usage: check_coverage.py COVERAGE_REPORT BOUND_PERCENT BIST_INJECTION_REPORT

The bound applies to the test coverage with the bist class counted detected
when the BIST injection report's last line shows every injected fault
caught, and to the test coverage without it otherwise. Every figure must
follow from the class counts, with the unused class (the faults of the
spare cells) outside every denominator. ECO_EDITS names the edit table of
an ECO netlist, whose spare cells are logic: the report must count as many
spare cells in use as the table has rows, and a report without a table
none.
"""

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "patterns"))

from fault_netlist import EditTableError, read_edit_table


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_coverage.py COVERAGE_REPORT BOUND_PERCENT BIST_INJECTION_REPORT")

report = Path(sys.argv[1])
injection = Path(sys.argv[3])
try:
    bound = float(sys.argv[2])
except ValueError:
    fail(f"bound {sys.argv[2]!r} is not a number")

# ----------------------------------------------------------------------------
# Coverage report
# ----------------------------------------------------------------------------
if not report.is_file():
    fail(f"{report} is missing")
lines = [line.strip() for line in report.read_text().splitlines()]

# Figures: name, with bist, test coverage, blocked untested
FIGURES = {
    "test coverage":                             (False, True,  False),
    "test coverage with bist":                   (True,  True,  False),
    "test coverage, blocked untested":           (False, True,  True),
    "test coverage with bist, blocked untested": (True,  True,  True),
    "fault coverage":                            (False, False, False),
    "fault coverage with bist":                  (True,  False, False),
}
COUNTED  = ("detected", "chain", "bist", "redundant", "blocked", "unused")
COLUMNS  = ("collapsed", "uncollapsed")

figures = {}
totals = {}
patterns = None
in_use = None
for line in lines:
    match = re.fullmatch(r"spare cells in use\s+(\d+)", line)
    if match:
        in_use = int(match[1])
    match = re.fullmatch(r"([a-z ,]+?)\s+(\d+\.\d\d)%\s+(\d+\.\d\d)%", line)
    if match and match[1] in FIGURES:
        figures[match[1]] = (float(match[2]), float(match[3]))
    match = re.fullmatch(r"faults, (collapsed|uncollapsed)\s+(\d+)", line)
    if match:
        totals[match[1]] = int(match[2])
    match = re.fullmatch(r"patterns\s+(\d+)", line)
    if match:
        patterns = int(match[1])

for name in FIGURES:
    if name not in figures:
        fail(f"{report} has no line '{name}' with collapsed and uncollapsed figures")
if patterns is None:
    fail(f"{report} has no line 'patterns'")
for column in COLUMNS:
    if column not in totals:
        fail(f"{report} has no line 'faults, {column}'")

# Spare cells in use against the edit table
table = os.environ.get("ECO_EDITS", "")
if table:
    try:
        rows = len(read_edit_table(table))
    except EditTableError as error:
        fail(str(error))
    if in_use is None:
        fail(f"{report} has no line 'spare cells in use', so it was not made with the edit table {table}")
    if in_use != rows:
        fail(f"{report} counts {in_use} spare cells in use, the edit table {table} lists {rows}")
elif in_use:
    fail(f"{report} counts {in_use} spare cells in use, and no edit table is given")

# Class table, from its heading to the first blank line
heading = next((index for index, line in enumerate(lines)
                if re.fullmatch(r"class\s+collapsed\s+uncollapsed", line)), None)
if heading is None:
    fail(f"{report} has no class table")
classes = {}
for line in lines[heading + 1:]:
    if not line:
        break
    match = re.fullmatch(r"([a-z_]+)\s+(\d+)\s+(\d+)", line)
    if match is None:
        fail(f"{report}: class table line '{line}' is not 'class collapsed uncollapsed'")
    classes[match[1]] = (int(match[2]), int(match[3]))
for name in COUNTED:
    if name not in classes:
        fail(f"{report} has no class {name} in its class table")

# ----------------------------------------------------------------------------
# Figures against the class counts
# ----------------------------------------------------------------------------
def coverage(count, with_bist, test, blocked_untested, unused_counted=False):
    found = count["detected"] + count["chain"] + (count["bist"] if with_bist else 0)
    base = sum(count.values()) - (0 if unused_counted else count["unused"])
    if test:
        base -= count["redundant"] + (0 if blocked_untested else count["blocked"])
    return 100.0 * found / base if base > 0 else None


for index, column in enumerate(COLUMNS):
    count = {name: values[index] for name, values in classes.items()}
    if sum(count.values()) != totals[column]:
        fail(f"{report}: the {column} class counts add up to {sum(count.values())}, "
             f"not to the {totals[column]} faults")
    for name, flags in FIGURES.items():
        given = figures[name][index]
        expected = coverage(count, *flags)
        if expected is not None and abs(given - expected) <= 0.0051:
            continue
        counted = coverage(count, *flags, unused_counted=True)
        if count["unused"] and counted is not None and abs(given - counted) <= 0.0051:
            fail(f"{report}: {name}, {column}, {given:.2f}% counts the {count['unused']} unused faults "
                 f"in its denominator; without them it is {expected:.2f}%")
        shown = "none" if expected is None else f"{expected:.2f}%"
        fail(f"{report}: {name}, {column}, is {given:.2f}%, the class counts give {shown}")

# ----------------------------------------------------------------------------
# BIST injection
# ----------------------------------------------------------------------------
if not injection.is_file():
    fail(f"BIST injection report {injection} is missing")

injection_lines = [line.strip() for line in injection.read_text().splitlines() if line.strip()]
match = (re.fullmatch(r"BIST_INJECTION injected (\d+) caught (\d+) missed (\d+)", injection_lines[-1])
         if injection_lines else None)
if not match:
    fail(f"{injection} does not end in 'BIST_INJECTION injected N caught N missed M'")

injected, caught, missed = (int(value) for value in match.groups())
if caught + missed != injected:
    fail(f"{injection}: {caught} caught and {missed} missed do not add up to {injected} injected")

# ----------------------------------------------------------------------------
# Bound
# ----------------------------------------------------------------------------
with_bist = injected > 0 and missed == 0
name = "test coverage with bist" if with_bist else "test coverage"
figure = figures[name][0]
unused = classes["unused"]

print(f"test coverage {figures['test coverage'][0]:.2f}%, with bist {figures['test coverage with bist'][0]:.2f}%, "
      f"fault coverage {figures['fault coverage'][0]:.2f}%, {patterns} patterns")
print(f"unused (spare cells): {unused[0]} collapsed and {unused[1]} uncollapsed faults, outside the denominators")
if table:
    print(f"spare cells in use: {in_use}, as the edit table {table} lists")
print(f"BIST injection: {injected} injected, {caught} caught, {missed} missed; "
      f"bound {bound:.2f}% on the {name}")
if figure < bound:
    fail(f"{name} {figure:.2f}% is below the bound of {bound:.2f}%")
print("PASS")
