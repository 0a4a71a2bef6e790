#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Worst path of each class in two readings
# ============================================================================
import sys

usage = "path_classes.py LABEL LOG... -- LABEL LOG..."
if "--" not in sys.argv:
    sys.exit(usage)
split = sys.argv.index("--")
first, second = sys.argv[1:split], sys.argv[split + 1:]
if len(first) < 2 or len(second) < 2:
    sys.exit(usage)


def read(paths):
    slacks = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                if not line.startswith("CLASS "):
                    continue
                fields = line.split()
                key = tuple(fields[1:5])
                slacks[key] = None if fields[5] == "none" else (float(fields[5]), fields[7])
    if not slacks:
        sys.exit(f"no CLASS lines in {' '.join(paths)}")
    return slacks


first_label, second_label = first[0], second[0]
ours, theirs = read(first[1:]), read(second[1:])
missing = sorted(set(theirs) ^ set(ours))
if missing:
    sys.exit(f"the two readings differ in {len(missing)} rows, the first {' '.join(missing[0])}")

# Setup binds at the slow corner and hold at the fast one.
binding = {("slow", "max"), ("fast", "min")}
print(f"{'mode':6} {'corner':6} {'class':19} {'check':5} {first_label:>9} {second_label:>9} {'diff':>6}  binds  endpoint ({second_label})")
for key in sorted(theirs):
    mode, corner, group, check = key
    binds = "yes" if (corner, check) in binding else "no"
    a, b = ours[key], theirs[key]
    left = "none" if a is None else f"{a[0]:.1f}"
    right = "none" if b is None else f"{b[0]:.1f}"
    difference = "" if a is None or b is None else f"{a[0] - b[0]:.1f}"
    endpoint = "" if b is None else b[1]
    print(f"{mode:6} {corner:6} {group:19} {check:5} {left:>9} {right:>9} {difference:>6}  {binds:5}  {endpoint}")
