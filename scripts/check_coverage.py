#!/usr/bin/env python3
# ============================================================================
# check_coverage.py
# Holds the patterns' stuck-at test coverage to a bound
# ============================================================================
"""Usage: check_coverage.py COVERAGE_REPORT BOUND_PERCENT BIST_INJECTION_REPORT

The bound applies to the test coverage with the bist class counted detected
when the BIST injection report's last line shows every injected fault
caught, and to the test coverage without it otherwise.
"""

import re
import sys
from pathlib import Path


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

names = ("test coverage", "test coverage with bist", "fault coverage", "patterns")
figures = {}
for line in report.read_text().splitlines():
    match = re.fullmatch(r"([a-z ,-]+?)\s+([\d.]+)%?(\s.*)?", line.strip())
    if match and match[1] in names:
        figures[match[1]] = float(match[2])

for name in names:
    if name not in figures:
        fail(f"{report} has no line '{name}'")

# ----------------------------------------------------------------------------
# BIST injection
# ----------------------------------------------------------------------------
if not injection.is_file():
    fail(f"BIST injection report {injection} is missing")

lines = [line.strip() for line in injection.read_text().splitlines() if line.strip()]
match = re.fullmatch(r"BIST_INJECTION injected (\d+) caught (\d+) missed (\d+)", lines[-1]) if lines else None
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
figure = figures[name]

print(f"test coverage {figures['test coverage']:.2f}%, with bist {figures['test coverage with bist']:.2f}%, "
      f"fault coverage {figures['fault coverage']:.2f}%, {figures['patterns']:.0f} patterns")
print(f"BIST injection: {injected} injected, {caught} caught, {missed} missed; "
      f"bound {bound:.2f}% on the {name}")
if figure < bound:
    fail(f"{name} {figure:.2f}% is below the bound of {bound:.2f}%")
print("PASS")
