#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes pattern files with one expected bit flipped
# ============================================================================
"""Both copies flip a bit of the first pattern with captures: one known bit of
an unload line, and one known bit of a measure line. Prints that pattern's
number."""

import os
import sys
from pathlib import Path

PATTERNS = Path(os.environ.get("PATTERNS", "build/ttu/patterns/ttu.patterns"))
WORK_DIR = Path(os.environ.get("WORK_DIR", "build/ttu/pattern_cases"))
FLIP     = {"0": "1", "1": "0"}


def flipped(line):
    """The line with its first known bit complemented, or None."""
    key, index, string = line.split()
    for position, value in enumerate(string):
        if value in FLIP:
            string = string[:position] + FLIP[value] + string[position + 1:]
            return f"{key} {index} {string}\n", position
    return None, None


lines = PATTERNS.read_text().splitlines(keepends=True)
chosen = None
current = None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "pattern":
        if chosen is not None:
            break
        current = int(words[1]) if int(words[3]) > 0 else None
        copies = {"unload_flipped": None, "measure_flipped": None}
    elif current is not None and words[0] in ("unload", "measure"):
        name = f"{words[0]}_flipped"
        if copies[name] is None:
            text, position = flipped(line)
            if text is not None:
                copies[name] = (number, text)
                print(f"{name}: pattern {current} {words[0]} {words[1]} character {position}", file=sys.stderr)
        if all(copies.values()):
            chosen = current

if chosen is None:
    print(f"make_cases: {PATTERNS} has no pattern with captures and known unload and measure bits",
          file=sys.stderr)
    sys.exit(2)

WORK_DIR.mkdir(parents=True, exist_ok=True)
for name, (number, text) in copies.items():
    (WORK_DIR / f"{name}.patterns").write_text("".join(lines[:number] + [text] + lines[number + 1:]))
print(chosen)
