#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Runs the patterns on mutants of the memory test logic
# ============================================================================
"""Run from the project's root:

    NETLIST=build/ttu/final.v PATTERNS=build/ttu/patterns/ttu.patterns \\
        python3 tests/patterns/mutants.py

Each mutant is a change of the test logic in one wrapper, switched on in a
copy of the netlist. The bench runs the patterns in order on each mutant
from unknown SRAM words and stops at the first pattern with a known
mismatch. A mutant that no pattern shows with a known value survives and
fails the run. Unknown values do not count, since on the tester they depend
on the words that the SRAMs hold.

MUTANT_WRAPPERS names the wrappers and MUTANTS the mutants of each:

    bypass_inverted     A2 and B2 swapped on every bypass mux of the wrapper
    observe_address     one input of the observe[0] parity tree tied to 0
    observe_test_mode   the test_mode input of observe[0] seen as 0
    observe_test_mode_1 the same input seen as 1, which no scan pattern can
                        show (the bad input of tests/cases/mutant_survives)

FIRST and COUNT bound the patterns and ECO_EDITS names the edit table of an
ECO netlist, as in patterns.py.
"""

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import patterns as bench
from fault_netlist import FLAVOUR, cell_pins, write_fault_netlist

WRAPPERS = os.environ.get("MUTANT_WRAPPERS", "g_lane[0].g_used.u_lane.g_type[0].u_filter.u_bank_a "
                                             "g_lane[0].g_used.u_lane.g_type[1].u_table.u_subtable_0 "
                                             "g_lane[1].g_used.u_lane.g_type[1].u_action.u_bank").split()
MUTANTS  = os.environ.get("MUTANTS", "bypass_inverted observe_address observe_test_mode").split()
KNOWN    = ("bypass_inverted", "observe_address", "observe_test_mode", "observe_test_mode_1")
BUFFER   = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_")
PARITY   = re.compile(r"^(XOR|XNOR|FA|BUF|HB\d|INV)\w*_ASAP7_75t_")
fail     = bench.fail


# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, cells, loads):
        self.cells  = cells
        self.loads  = loads
        self.models = cell_pins()
        self.driver = {}
        for name, (kind, pins) in cells.items():
            for pin, net in pins.items():
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, name, pin):
        return self.models.get(FLAVOUR.sub("", self.cells[name][0]), {}).get(pin, "")

    def inputs(self, name):
        return [(pin, net) for pin, net in self.cells[name][1].items() if self.direction(name, pin) == "input"]

    def find(self, wrapper, pattern):
        """The instances of one wrapper whose local name matches."""
        prefix = "\\" + wrapper + "."
        return sorted(name for name in self.cells if name.startswith(prefix)
                      and re.fullmatch(pattern, name[len(prefix):]))

    def tree(self, register):
        """The parity tree in front of the register: its input gate and the
        XOR, full adder, buffer and inverter cells behind it that feed only
        the tree. Layout copies the address logic for the tree's taps, and
        those copies are no part of it."""
        root = self.driver.get(self.cells[register][1]["D"])
        if root is None:
            fail(f"nothing drives the D input of {register}")
        cells = {root[0]}
        grown = True
        while grown:
            grown = False
            for net in [net for cell in cells for _, net in self.inputs(cell)]:
                driver = self.driver.get(net)
                if driver is None or driver[0] in cells or not PARITY.match(self.cells[driver[0]][0]):
                    continue
                outputs = [net for pin, net in self.cells[driver[0]][1].items()
                           if self.direction(driver[0], pin) == "output"]
                loads = {name for net in outputs for name, pin in self.loads.get(net, [])
                         if self.direction(name, pin) != "output"}
                if loads <= cells | {register}:
                    cells.add(driver[0])
                    grown = True
        return cells

    def inversions_from(self, net, port):
        """Parity of inversions from a port through buffers and inverters to
        a net, or None where the net does not come from the port so."""
        parity = 0
        while net != port:
            driver = self.driver.get(net)
            if driver is None or not BUFFER.match(self.cells[driver[0]][0]):
                return None
            parity ^= self.cells[driver[0]][0].startswith("INV")
            net = self.inputs(driver[0])[0][1]
        return parity


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
def observe_register(netlist, wrapper):
    found = netlist.find(wrapper, r"observe\[0\]\$\S*")
    if len(found) != 1:
        fail(f"{wrapper} has {len(found)} observe[0] registers")
    return found[0]


def bypass_inverted(netlist, wrapper):
    muxes = netlist.find(wrapper, r"g_bit\[\d+\]\.(g_lookup\.)?u_(lookup|update)_mux")
    if not muxes:
        fail(f"{wrapper} has no bypass muxes")
    edits = []
    for mux in muxes:
        edits += [(mux.lstrip("\\"), "A2", "@B2"), (mux.lstrip("\\"), "B2", "@A2")]
    return edits, f"A2 and B2 swapped on {len(muxes)} muxes"


def observe_address(netlist, wrapper):
    register = observe_register(netlist, wrapper)
    tree = netlist.tree(register)
    leaves = []
    for cell in sorted(tree):
        for pin, net in netlist.inputs(cell):
            driver = netlist.driver.get(net)
            if driver is not None and driver[0] in tree:
                continue
            if netlist.inversions_from(net, "test_mode") is None:
                leaves.append((cell.lstrip("\\"), pin, net))
    if not leaves:
        fail(f"the observe[0] tree of {wrapper} has no input")
    cell, pin, net = leaves[0]
    return [(cell, pin, "0")], f"{cell} {pin} (net {net}, 1 of {len(leaves)} tree inputs) tied to 0"


def observe_test_mode(netlist, wrapper, seen_as):
    register = observe_register(netlist, wrapper)
    driver = netlist.driver.get(netlist.cells[register][1]["D"])
    if driver is None:
        fail(f"nothing drives the D input of {register}")
    for pin, net in netlist.inputs(driver[0]):
        parity = netlist.inversions_from(net, "test_mode")
        if parity is not None:
            cell = driver[0].lstrip("\\")
            value = str(parity ^ seen_as)
            return [(cell, pin, value)], f"{cell} {pin} tied to {value}"
    fail(f"no input of {driver[0]}, which drives {register}, comes from test_mode")


def build(netlist):
    mutants = []
    for wrapper in WRAPPERS:
        for name in MUTANTS:
            if name not in KNOWN:
                fail(f"unknown mutant {name}; known: {', '.join(KNOWN)}")
            if name == "bypass_inverted":
                edits, note = bypass_inverted(netlist, wrapper)
            elif name == "observe_address":
                edits, note = observe_address(netlist, wrapper)
            else:
                edits, note = observe_test_mode(netlist, wrapper, int(name.endswith("_1")))
            mutants.append((f"{name} {wrapper}", edits, note))
    return mutants


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    patterns, ports, cells, loads = bench.load(bench.NETLIST, bench.PATTERNS)
    bench.spares_of_table(cells)
    mutants = build(Netlist(cells, loads))
    for number, (name, edits, note) in enumerate(mutants, 1):
        print(f"mutant {number}: {name}: {note}")

    netlist = bench.WORK_DIR / "mutant_netlist.v"
    problems = write_fault_netlist(bench.NETLIST, netlist, [edits for _, edits, _ in mutants])
    if problems:
        for index, problem in sorted(problems.items()):
            print(f"NOT BUILT mutant {index + 1}: {mutants[index][0]}: {problem}")
        fail("a mutant could not be written")

    count = int(bench.COUNT) if bench.COUNT else len(patterns.patterns) - bench.FIRST
    if bench.FIRST < 0 or count <= 0 or bench.FIRST + count > len(patterns.patterns):
        fail(f"FIRST={bench.FIRST} COUNT={count} is not a range of the {len(patterns.patterns)} patterns")
    selected = patterns.patterns[bench.FIRST:bench.FIRST + count]
    status, lines = bench.run_bench(patterns, ports, cells, selected, [(0, 0, -1)], len(mutants), "mutants", netlist)

    verdicts = {}
    for line in lines:
        match = re.match(r"MUTANT (\d+) (caught|survived) pattern (-?\d+) hard (\d+) unknown (\d+) "
                         r"unknown_only (\d+) first_unknown (-?\d+)$", line)
        if match:
            verdicts[int(match[1])] = match
    survivors = 0
    for number, (name, _, _) in enumerate(mutants, 1):
        match = verdicts.get(number)
        if match is None:
            print(f"NOT RUN mutant {number}: {name}")
            survivors += 1
            continue
        unknown = (f"; {match[6]} patterns before it mismatch in unknown values only, the first {match[7]}"
                   if int(match[6]) else "")
        if match[2] == "caught":
            print(f"CAUGHT mutant {number}: {name}: pattern {match[3]}, {match[4]} known and "
                  f"{match[5]} unknown mismatches{unknown}")
        else:
            survivors += 1
            print(f"SURVIVED mutant {number}: {name}: no known mismatch in patterns {bench.FIRST} to "
                  f"{bench.FIRST + count - 1}{unknown}")
    print(f"MUTANTS {len(mutants)} caught {len(mutants) - survivors} survived {survivors}")
    if status != 0 or "DONE" not in lines or survivors:
        fail("a mutant survived the patterns or was not run")
    print("PASS")


if __name__ == "__main__":
    main()
