#!/usr/bin/env python3
# ============================================================================
# check_coverage.py
# Holds the patterns' stuck-at test coverage to a bound
# ============================================================================
"""Usage: check_coverage.py COVERAGE_REPORT BOUND_PERCENT

Reads the collapsed test coverage from the pattern generator's report and
fails when it is below the bound, or when the report lacks the line.
"""

import re
import sys
from pathlib import Path


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_coverage.py COVERAGE_REPORT BOUND_PERCENT")

report = Path(sys.argv[1])
try:
    bound = float(sys.argv[2])
except ValueError:
    fail(f"bound {sys.argv[2]!r} is not a number")

if not report.is_file():
    fail(f"{report} is missing")

figures = {}
for line in report.read_text().splitlines():
    match = re.fullmatch(r"(test coverage|fault coverage|patterns)\s+([\d.]+)(%?)\s*.*", line.strip())
    if match:
        figures[match[1]] = float(match[2])

for name in ("test coverage", "fault coverage", "patterns"):
    if name not in figures:
        fail(f"{report} has no line '{name}'")

print(f"test coverage {figures['test coverage']:.2f}%, fault coverage {figures['fault coverage']:.2f}%, "
      f"{figures['patterns']:.0f} patterns, bound {bound:.2f}%")
if figures["test coverage"] < bound:
    fail(f"test coverage {figures['test coverage']:.2f}% is below the bound of {bound:.2f}%")
print("PASS")
