#!/usr/bin/env python3
# ============================================================================
# eco_sources.py
# Patched copy of the sources for the ECO
# ============================================================================
"""Usage: eco_sources.py OUT PATCH...  (from the project's root, through make)"""

import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: eco_sources.py OUT PATCH...")
out = Path(sys.argv[1])
patches = [Path(name) for name in sys.argv[2:]]

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "model"):
    shutil.copytree(folder, out / folder)

# ----------------------------------------------------------------------------
# Patches
# ----------------------------------------------------------------------------
# A patch that does not apply exactly, or leaves a reject, stops the copy.
for patch in patches:
    if not patch.is_file():
        fail(f"patch {patch} cannot be read")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                             str(patch.resolve())], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0 or list(out.rglob("*.rej")):
        fail(f"{patch} does not apply: {result.stderr.strip() or result.stdout.strip()}")

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------
design = json.loads(Path("design.json").read_text())
prefix = out.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"sources in {out}, {len(design['files'])} RTL files, {len(patches)} patches")
