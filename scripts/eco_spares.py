#!/usr/bin/env python3
# ============================================================================
# eco_spares.py
# Ranks spares for the scan output gates of the ECO
# ============================================================================
"""Usage: eco_spares.py --def DEF --netlist V [--fixed SPARE]... [--lef LEF]...

Prints, for each scan output, the spare chosen for its gate and the ranked
candidates, then the reach of every spare function with the chosen and the
fixed spares left out. The edit table takes its scan output rows from here.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

REACH_LIMIT   = 20.0       # um, Manhattan, as the reach check measures it
RADIUS        = 130.0      # um from the port buffer, candidates considered
CLEARANCE     = 5.0        # um from every cell of a cycle 3 or 4 cone
SPARE_PREFIX  = "spare_"
GATES         = ("AO22x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_L")
TEST_BUFFER   = "BUFx4_ASAP7_75t_L"
TEST_MODE_REACH = 30.0     # um from the test_mode net's pins, a gate's direct branch
COLUMN_PITCH  = 10.0       # um, clusters of one column share a buffer

FUNCTIONS = {
    "INVx2_ASAP7_75t_L": "inverter", "INVx4_ASAP7_75t_L": "inverter",
    "BUFx2_ASAP7_75t_L": "buffer", "BUFx4_ASAP7_75t_L": "buffer",
    "NAND2x1_ASAP7_75t_L": "nand2", "NOR2x1_ASAP7_75t_L": "nor2",
    "AND2x2_ASAP7_75t_L": "and2", "OR2x2_ASAP7_75t_L": "or2",
    "XOR2x1_ASAP7_75t_L": "xor2", "AOI21x1_ASAP7_75t_L": "aoi21",
    "OAI21x1_ASAP7_75t_L": "oai21", "AO22x1_ASAP7_75t_L": "ao22",
    "SDFHx1_ASAP7_75t_L": "scan_flop", "DFFHQNx1_ASAP7_75t_L": "flop",
    "ICGx1_ASAP7_75t_L": "clock_gate",
}
LEFT_OUT = re.compile(r"TAPCELL|FILLER|DECAP")
TURNED   = {"E", "W", "FE", "FW"}


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--fixed", action="append", default=[])
options = parser.parse_args()

# ----------------------------------------------------------------------------
# Outlines and places
# ----------------------------------------------------------------------------
sizes, blocks = {}, set()
for lef in options.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and macro:
            blocks.add(macro)
if not sizes:
    fail("no cell outline read: give the LEF files")

placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
centres, masters = {}, {}
units = None
with open(options.layout) as handle:
    for line in handle:
        if units is None:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match[1])
            continue
        match = placed.match(line)
        if not match or LEFT_OUT.search(match[2]):
            continue
        name, master = match[1].replace("\\", ""), match[2]
        if master not in sizes:
            fail(f"{name}: master {master} has no outline")
        width, height = sizes[master]
        if match[5] in TURNED:
            width, height = height, width
        centres[name] = (int(match[3]) / units + width / 2, int(match[4]) / units + height / 2)
        masters[name] = master
if not centres:
    fail(f"no placed component in {options.layout}")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
text = open(options.netlist).read()
instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin      = re.compile(r"\.(\w+)\((\{[^{}]*\}|[^()]*)\)")
outputs  = ("Y", "QN", "Q", "L", "H", "GCLK")
cells, driver, loads = {}, {}, defaultdict(list)
for match in instance.finditer(text[text.index("module ttu"):]):
    master, name = match[1], match[2].replace("\\", "")
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for key, value in pin.findall(match[3]):
        nets = [net.strip().replace("\\", "") for net in value.strip("{} ").split(",")]
        pins[key] = nets
        for net in nets:
            if key in outputs or key.startswith("rd_out"):
                driver[net] = name
            else:
                loads[net].append(name)
    cells[name] = (master, pins)

# Cycle 3 starts at the filter banks' read data and cycle 4 at the table
# subtables'; their cones run to the next register or SRAM.
sequential = re.compile(r"DFF|SDF|ICG|fakeram")
stack = [net for name, (master, pins) in cells.items()
         if "fakeram" in master and re.search(r"u_(filter|table)\.", name)
         for key, nets in pins.items() if key.startswith("rd_out") for net in nets]
seen, cone = set(), set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    for load in loads.get(net, []):
        if sequential.search(cells[load][0]):
            continue
        cone.add(load)
        stack.extend(cells[load][1].get("Y", []))
cone_points = numpy.array([centres[name] for name in cone if name in centres])
if not len(cone_points):
    fail("no cycle 3 or 4 cell found")
print(f"cycle 3 and 4 cones: {len(cone)} cells, {len(seen)} nets")

# ----------------------------------------------------------------------------
# Reach of each function
# ----------------------------------------------------------------------------
logic = numpy.array([centre for name, centre in centres.items()
                     if not name.startswith(SPARE_PREFIX) and masters[name] not in blocks])
spares = defaultdict(dict)
for name, master in masters.items():
    if name.startswith(SPARE_PREFIX) and master in FUNCTIONS:
        spares[FUNCTIONS[master]][name] = centres[name]


def worst_reach(function, used):
    points = numpy.array([centre for name, centre in spares[function].items() if name not in used])
    nearest = numpy.full(len(logic), numpy.inf)
    for point in points:
        nearest = numpy.minimum(nearest, numpy.abs(logic[:, 0] - point[0]) + numpy.abs(logic[:, 1] - point[1]))
    return nearest.max()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


for name in options.fixed:
    if name not in masters:
        fail(f"fixed spare {name} is not in the layout")
used = set(options.fixed)

# ----------------------------------------------------------------------------
# Choice for each scan output
# ----------------------------------------------------------------------------
# A candidate stands clear of the cycle 3 and 4 cones and keeps every
# function within the reach limit once it is used. The pair of scan output
# and spare that adds the least wire (tail driver to spare to port buffer)
# is taken first, AO22 before AND2.
outputs = []
while f"scan_out[{len(outputs)}]" in driver:
    buffer = driver[f"scan_out[{len(outputs)}]"]
    tail = cells[buffer][1]["A"][0]
    outputs.append((tail, buffer, driver[tail]))
if not outputs:
    fail(f"no scan output in {options.netlist}")

# The scan gates take test_mode from its input buffer, the widest of the
# non-inverting cells on the port.
buffers = [cells[load][1]["Y"][0] for load in loads.get("test_mode", []) if cells[load][0].startswith("BUF")]
if not buffers:
    fail("no buffer on the test_mode input")
TEST_MODE = max(buffers, key=lambda net: len(loads[net]))
print(f"test_mode net {TEST_MODE}, {len(loads[TEST_MODE])} loads")

pairs = []
for index, (tail, buffer, source) in enumerate(outputs):
    for name, master in masters.items():
        if not name.startswith(SPARE_PREFIX) or master not in GATES or name in used:
            continue
        centre = centres[name]
        if distance(centre, centres[buffer]) > RADIUS:
            continue
        clearance = numpy.min(numpy.abs(cone_points[:, 0] - centre[0]) + numpy.abs(cone_points[:, 1] - centre[1]))
        if clearance < CLEARANCE:
            continue
        wire = distance(centres[source], centre) + distance(centre, centres[buffer])
        pairs.append((GATES.index(master), wire, index, name, clearance))
pairs.sort()

chosen = {}
for order, wire, index, name, clearance in pairs:
    if index in chosen or name in used:
        continue
    if worst_reach(FUNCTIONS[masters[name]], used | {name}) > REACH_LIMIT:
        continue
    used.add(name)
    chosen[index] = (name, wire, clearance)
missing = [f"scan_out[{index}]" for index in range(len(outputs)) if index not in chosen]
if missing:
    fail(f"no spare within {RADIUS:g} um keeps the reach limit for {', '.join(missing)}")

# ----------------------------------------------------------------------------
# Test mode to the gates
# ----------------------------------------------------------------------------
# The test_mode net already spans the die, and 16 more branches to the far
# gates break the slew limit at their pins (0.425 ns against 0.32 in run
# 45). A gate farther than TEST_MODE_REACH from every pin of the net takes
# test_mode through a spare buffer, one for each column of clusters. The
# buffer is the one with the least wire from the net's nearest pin to it,
# counted twice, and from it to the column's middle, and it keeps the reach
# limit.
test_pins = [centres[name] for name in loads[TEST_MODE] + [driver[TEST_MODE]] if name in centres]
feeds = {index: TEST_MODE for index in chosen}
columns = defaultdict(list)
for index, (name, wire, clearance) in chosen.items():
    centre = centres[name]
    if min(distance(centre, pin) for pin in test_pins) > TEST_MODE_REACH:
        columns[round(centre[0] / COLUMN_PITCH)].append(index)

buffer_rows = []
for column in sorted(columns):
    members = columns[column]
    middle = numpy.mean([centres[chosen[index][0]] for index in members], axis=0)
    candidates = sorted((distance(centres[name], middle) + 2 * min(distance(centres[name], pin) for pin in test_pins), name)
                        for name, master in masters.items()
                        if master == TEST_BUFFER and name.startswith(SPARE_PREFIX) and name not in used)
    pick = next((name for _, name in candidates
                 if worst_reach(FUNCTIONS[TEST_BUFFER], used | {name}) <= REACH_LIMIT), None)
    if pick is None:
        fail(f"no spare buffer keeps the reach limit for the column at x {middle[0]:.1f} um")
    used.add(pick)
    net = f"eco_test_mode_{len(buffer_rows)}"
    buffer_rows.append((pick, net, members))
    for index in members:
        feeds[index] = net
    print(f"ROW {pick:<20} buffer    {'A=' + TEST_MODE:<58} Y={net:<17} -")
    print(f"    test_mode to {len(members)} gates at x {middle[0]:.1f} um")

total = 0.0
for index, (tail, buffer, source) in enumerate(outputs):
    name, wire, clearance = chosen[index]
    total += wire
    cluster = name.split("_")[1]
    pins = f"A1={tail},A2={feeds[index]},B1=spare_{cluster}_tie,B2=spare_{cluster}_tie" \
        if masters[name].startswith("AO22") else f"A={tail},B={feeds[index]}"
    print(f"ROW {name:<20} and2      {pins:<58} Y=eco_scan_out_{index:<3} {buffer}/A={tail}")
    print(f"    scan_out[{index}] tail from {source}, wire {wire:.1f} um, {clearance:.1f} um clear of cycle 3 and 4")
print(f"wire added, estimated: {total:.0f} um")

# ----------------------------------------------------------------------------
# Reach that remains
# ----------------------------------------------------------------------------
print(f"reach with {len(used)} spares in use:")
for function in sorted(spares):
    taken = [name for name in used if FUNCTIONS.get(masters[name]) == function]
    print(f"    {function:<11} in use {len(taken):>2}  worst {worst_reach(function, used):6.2f} um")
