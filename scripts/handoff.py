#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Hand-off package of one level with its manifest
# ============================================================================
# Usage: handoff.py --level NAME --results DIR --signoff DIR --out DIR --versions COMMANDS

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGN  = "ttu"
CHUNK   = 8 << 20
TIMEOUT = 60

parser = argparse.ArgumentParser()
parser.add_argument("--level",    required=True)
parser.add_argument("--results",  required=True, type=Path)
parser.add_argument("--signoff",  required=True, type=Path)
parser.add_argument("--out",      required=True, type=Path)
parser.add_argument("--versions", required=True)
args = parser.parse_args()

views      = args.results / "views"
reports    = args.results / "reports"
patterns   = args.results / "patterns"
parasitics = args.signoff / "parasitics"

# ----------------------------------------------------------------------------
# Package contents
# ----------------------------------------------------------------------------
# The package carries sign-off's extraction of each corner. The flow's own,
# from which the timing models were written, must equal it apart from the
# date line.
FILES = [
    (f"{DESIGN}.gds",              views / f"{DESIGN}.gds"),
    (f"{DESIGN}.lef",              views / f"{DESIGN}.lef"),
    (f"{DESIGN}.v",                views / f"{DESIGN}.v"),
    (f"{DESIGN}_func_slow.lib",    views / f"{DESIGN}_func_slow.lib"),
    (f"{DESIGN}_func_typical.lib", views / f"{DESIGN}_func_typical.lib"),
    (f"{DESIGN}_func_fast.lib",    views / f"{DESIGN}_func_fast.lib"),
    (f"{DESIGN}_shift_slow.lib",   views / f"{DESIGN}_shift_slow.lib"),
    (f"{DESIGN}_shift_fast.lib",   views / f"{DESIGN}_shift_fast.lib"),
    (f"{DESIGN}_slow.spef",        parasitics / "SS.spef"),
    (f"{DESIGN}_typical.spef",     parasitics / "TT.spef"),
    (f"{DESIGN}_fast.spef",        parasitics / "FF.spef"),
    (f"{DESIGN}_func.sdc",         views / f"{DESIGN}_func.sdc"),
    (f"{DESIGN}_shift.sdc",        views / f"{DESIGN}_shift.sdc"),
    ("ir_VDD.png",                 reports / "ir" / "VDD.png"),
    ("ir_VSS.png",                 reports / "ir" / "VSS.png"),
    ("ir_worst_regions.rst",       reports / "ir" / "worst_regions.rst"),
    (f"{DESIGN}.patterns",         patterns / f"{DESIGN}.patterns"),
    ("faults.txt",                 patterns / "faults.txt"),
    ("coverage.rpt",               patterns / "coverage.rpt"),
    ("signoff.log",                reports / "signoff" / "signoff.log"),
    ("signoff_summary.log",        reports / "signoff" / "summary.log"),
]
FLOW_SPEF = views / f"{DESIGN}.spef"

# rumur runs only the protocol models, which no file of the package rests on.
OWN_VERSIONS = [
    ("openroad -version", True),
    ("klayout -v",        True),
    ("signoff --version", True),
    ("rumur --version",   False),
]

problems = []

# ----------------------------------------------------------------------------
# Inputs present and not empty
# ----------------------------------------------------------------------------
shutil.rmtree(args.out, ignore_errors=True)
staging = args.out.with_name(args.out.name + ".partial")
shutil.rmtree(staging, ignore_errors=True)

for source in [source for _, source in FILES] + [FLOW_SPEF]:
    if not source.is_file():
        problems.append(f"missing  {source}")
    elif source.stat().st_size == 0:
        problems.append(f"empty    {source}")


def usable(path):
    return path.is_file() and path.stat().st_size > 0


def last_line(path, pattern):
    found = None
    with open(path, errors="replace") as log:
        for line in log:
            if re.match(pattern, line):
                found = line.rstrip("\n")
    return found


# ----------------------------------------------------------------------------
# Sign-off result
# ----------------------------------------------------------------------------
# The verdicts are copied, not judged: a level handed over without sign-off
# carries its FAIL lines. A log without them fails, as the run did not end.
signoff_log = reports / "signoff" / "signoff.log"
summary_log = reports / "signoff" / "summary.log"
signoff_line = None
summary_line = None

if usable(signoff_log):
    signoff_line = last_line(signoff_log, r"SIGNOFF [A-Z]+ \S+:")
    if signoff_line is None:
        problems.append(f"no SIGNOFF line  {signoff_log}")
    elif signoff_line.split()[2] != f"{args.level}:":
        problems.append(f"SIGNOFF line of another level ({signoff_line.split()[2][:-1]})  {signoff_log}")

if usable(summary_log):
    summary_line = last_line(summary_log, r"(PASS|FAIL):")
    if summary_line is None:
        problems.append(f"no verdict line  {summary_log}")

# ----------------------------------------------------------------------------
# Flow's extraction against sign-off's
# ----------------------------------------------------------------------------
def spef_body_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as spef:
        head = spef.read(CHUNK)
        digest.update(re.sub(rb"^\*DATE .*\n", b"", head, count=1, flags=re.M))
        while block := spef.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


signoff_spef = parasitics / "SS.spef"
if usable(FLOW_SPEF) and usable(signoff_spef):
    if spef_body_digest(FLOW_SPEF) != spef_body_digest(signoff_spef):
        problems.append(f"differs from {signoff_spef} beyond its *DATE line  {FLOW_SPEF}")

# ----------------------------------------------------------------------------
# Release and tools
# ----------------------------------------------------------------------------
def run(command):
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True,
                                timeout=TIMEOUT, env=environment)
    except subprocess.TimeoutExpired:
        return None
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        return None
    return lines[0]


commit = run("git rev-parse HEAD")
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
if commit is None or changes.returncode != 0:
    problems.append("no release commit  git rev-parse HEAD, git status")
changed = len(changes.stdout.splitlines())
tree = "clean" if changed == 0 else f"uncommitted changes, {changed} lines of git status --porcelain"

tools = []
version_commands = [part.strip() for part in args.versions.split(";") if part.strip()]
if not version_commands:
    problems.append("no version commands in --versions")
for command in version_commands:
    version = run(command)
    if version is None:
        problems.append(f"version command failed  {command}")
    tools.append((command, version))

for command, required in OWN_VERSIONS:
    executable = command.split()[0]
    if shutil.which(executable) is None:
        version = "not on the path"
        if required:
            problems.append(f"not on the path  {executable}")
    else:
        version = run(command)
        if version is None:
            problems.append(f"version command failed  {command}")
    tools.append((command, version))

if problems:
    for problem in problems:
        print(problem)
    count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
    print(f"FAIL: hand-off of {args.level} not written, {count}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Copy and checksum
# ----------------------------------------------------------------------------
rows = []
try:
    staging.mkdir(parents=True)
    for name, source in FILES:
        digest = hashlib.sha256()
        size = 0
        with open(source, "rb") as reader, open(staging / name, "wb") as writer:
            while block := reader.read(CHUNK):
                digest.update(block)
                writer.write(block)
                size += len(block)
        if size == 0:
            raise OSError(f"{source} was emptied during the copy")
        rows.append((name, size, digest.hexdigest(), str(source)))
except OSError as error:
    shutil.rmtree(staging, ignore_errors=True)
    print(f"FAIL: hand-off of {args.level} not written, {error}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
name_width = max(len(row[0]) for row in rows)
size_width = max(len(str(row[1])) for row in rows)
tool_width = max(len(command) for command, _ in tools)

lines = [
    f"Almansa-TTU hand-off package, level {args.level}",
    "",
    "Release",
    f"  commit   {commit}",
    f"  tree     {tree}",
    "",
    "Sign-off",
    f"  signoff.log          {signoff_line}",
    f"  signoff_summary.log  {summary_line}",
    "",
    "Tools",
]
lines += [f"  {command:<{tool_width}}  {version}" for command, version in tools]
lines += [
    "",
    f"Files ({len(rows)})",
    f"  {'file':<{name_width}}  {'bytes':>{size_width}}  {'sha256':<64}  source",
]
lines += [f"  {name:<{name_width}}  {size:>{size_width}}  {digest}  {source}"
          for name, size, digest, source in rows]

(staging / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
staging.rename(args.out)

total = sum(row[1] for row in rows)
print(signoff_line)
print(summary_line)
print(f"PASS: hand-off of {args.level}, {len(rows)} files, {total / 1e6:.1f} MB, {args.out}/MANIFEST.txt")
