#!/usr/bin/env python3
# ============================================================================
# patterns.py
# Applies scan patterns to a netlist and injects faults
# ============================================================================
"""Run from the project's root:

    NETLIST=build/ttu/final.v PATTERNS=build/ttu/patterns/ttu.patterns \\
        python3 tests/patterns/patterns.py

Every SRAM word and read register is unknown before the first pattern and
before each fault injection job, so a pattern passes only on the words that
it writes itself. MEMORY_FILL=random draws them from SEED instead, for a
simulator of two states. FIRST and COUNT bound the proof to a range of
patterns. FAULTS names the generator's faults.txt and turns the run into fault
injection: SAMPLE faults of class detected (default 500), CHAIN_SAMPLE of
class chain (default 50) and TEST_LOGIC_SAMPLE (default 200) of either class
in the memory test logic, drawn with SEED. The faults of the spare cells
(class unused) are never drawn. ECO_EDITS names the edit table of an ECO
netlist: its spare cells and the spare tie cells that hold their tied inputs
are logic, and every fault of theirs of class detected or chain is injected
as well. GATE_SIMULATOR is set by the make include in tools/.
"""

import hashlib
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan_shift"))

import scan_shift
from fault_netlist import EditTableError, edit_table, spares_in_use, write_fault_netlist

NETLIST      = Path(os.environ.get("NETLIST", "build/ttu/final.v"))
PATTERNS     = Path(os.environ.get("PATTERNS", "build/ttu/patterns/ttu.patterns"))
WORK_DIR     = Path(os.environ.get("WORK_DIR", os.environ.get("RESULTS_DIR", "build/ttu") + "/patterns"))
FIRST        = int(os.environ.get("FIRST", "0"))
COUNT        = os.environ.get("COUNT", "")
FAULTS       = os.environ.get("FAULTS", "")
SAMPLE       = int(os.environ.get("SAMPLE", "500"))
CHAIN_SAMPLE = int(os.environ.get("CHAIN_SAMPLE", "50"))
LOGIC_SAMPLE = int(os.environ.get("TEST_LOGIC_SAMPLE", "200"))
LOGIC_UNIT   = os.environ.get("TEST_LOGIC_UNIT", "memory_test")
MEMORY_FILL  = os.environ.get("MEMORY_FILL", "x")
SEED         = os.environ.get("SEED", "1")
TESTBENCH    = Path(__file__).with_name("patterns_tb.sv")
TOP          = "patterns_tb"
REPORT_LIMIT = 100
MEMORY_SHAPE = {"fakeram_256x128": (256, 128), "fakeram7_2048x39": (2048, 39)}

FORMAT       = "ttu-scan-patterns 1"
CYCLE_NS     = "5.0"
SHIFT_HELD   = {"test_mode": "1", "scan_en": "1", "rst_n": "1", "s_axi_aresetn": "1"}
ONES         = str.maketrans("X", "0")
KNOWN        = str.maketrans("01X", "110")

# Cells of the memory test logic by name, for a fault list without its unit.
# The trees that feed the observe registers have no names of their own.
TEST_LOGIC   = re.compile(r"\.(g_bit\[\d+\]\.(g_lookup\.)?u_(lookup|update)_mux|u_bypass_inverter)$"
                          r"|\.(bypass_enable|observe\[\d+\]|group_fail\[\d+\])\$")
SPARE_PREFIX = "spare_"


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


try:
    EDIT_TABLE, EDIT_ROWS = edit_table()
except EditTableError as error:
    fail(str(error))


# ----------------------------------------------------------------------------
# Netlist ports and chains
# ----------------------------------------------------------------------------
def read_ports(text):
    """Direction and bit names of every port of module ttu."""
    body = re.search(r"\bmodule\s+ttu\b.*?\);(.*?)\bendmodule\b", text, re.S)
    if body is None:
        fail("the netlist holds no module ttu")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = 1 if int(msb) >= int(lsb) else -1
                bits = [f"{name}[{index}]" for index in range(int(lsb), int(msb) + step, step)]
            else:
                bits = [name]
            ports[name] = (direction, bits, (int(msb), int(lsb)) if msb else None)
    return ports


def trace_cells(cells, loads, chains):
    """Per chain, each scan flip-flop from the scan_in end with the parity of
    inversions to its state, and the parity from the last state to scan_out."""
    traced = []
    for chain in range(chains):
        net       = f"scan_in[{chain}]"
        inversion = 0
        members   = []
        while True:
            found = scan_shift.next_elements(net, cells, loads, chains)
            if len(found) != 1:
                fail(f"netlist chain {chain} branches or ends after {len(members)} flip-flops")
            kind, target, inversions = found[0]
            inversion += inversions
            if kind == "out":
                break
            members.append((target.lstrip("\\"), inversion % 2))
            pins = cells[target][1]
            if "QN" in pins:
                net = pins["QN"]
                inversion += 1
            else:
                net = pins.get("Q", "")
        traced.append((members, (inversion - members[-1][1]) % 2 if members else 0))
    return traced


# ----------------------------------------------------------------------------
# Pattern file
# ----------------------------------------------------------------------------
class PatternFile:
    def __init__(self, path):
        self.header   = {}
        self.chains   = {}
        self.inputs   = None
        self.outputs  = None
        self.held     = None
        self.patterns = []
        self.path     = path
        self.read()

    def error(self, number, reason):
        fail(f"{self.path} line {number}: {reason}")

    def read(self):
        chain   = None
        pattern = None
        with self.path.open() as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key in ("format", "netlist", "cycle_ns", "shift", "chains"):
                    if self.chains or key in self.header:
                        self.error(number, f"header line {key} out of place")
                    self.header[key] = words[1:]
                elif key == "chain":
                    chain = self.read_chain(number, words)
                elif key == "cell":
                    self.read_cell(number, words, chain)
                elif key in ("inputs", "outputs", "shift_pins"):
                    if self.patterns:
                        self.error(number, f"{key} after the first pattern")
                    self.read_pins(number, key, words[1:])
                elif key == "pattern":
                    if pattern is not None:
                        self.close_pattern(pattern)
                    pattern = self.open_pattern(number, words)
                elif key in ("load", "unload", "force", "measure"):
                    if pattern is None:
                        self.error(number, f"{key} before the first pattern")
                    self.read_pattern_line(number, key, words, pattern)
                else:
                    self.error(number, f"unknown line {key[:40]}")
        if pattern is not None:
            self.close_pattern(pattern)
        self.check_header()
        if not self.patterns:
            fail(f"{self.path} holds no pattern")

    def check_header(self):
        expected = {"format": FORMAT.split(), "cycle_ns": [CYCLE_NS]}
        for key in ("format", "netlist", "cycle_ns", "shift", "chains"):
            if key not in self.header:
                fail(f"{self.path} has no {key} line")
        for key, value in expected.items():
            if self.header[key] != value:
                fail(f"{self.path}: {key} is {' '.join(self.header[key])}, not {' '.join(value)}")
        if len(self.header["netlist"]) != 2 or not re.fullmatch(r"[0-9a-f]{64}", self.header["netlist"][1]):
            fail(f"{self.path}: netlist line is not a name and a sha256")

    @property
    def shift(self):
        if not self.header.get("shift", [""])[0].isdigit():
            fail(f"{self.path}: shift is not a cycle count")
        return int(self.header["shift"][0])

    @property
    def chain_count(self):
        if not self.header.get("chains", [""])[0].isdigit():
            fail(f"{self.path}: chains is not a count")
        return int(self.header["chains"][0])

    def read_chain(self, number, words):
        if (len(words) != 8 or not words[1].isdigit() or words[4] != "length"
                or not words[5].isdigit() or words[6] != "out_inverted" or words[7] not in "01"):
            self.error(number, "chain line is not 'chain N scan_in[N] scan_out[N] length L out_inverted B'")
        index = int(words[1])
        if index in self.chains:
            self.error(number, f"chain {index} given twice")
        self.chains[index] = {"in": words[2], "out": words[3], "length": int(words[5]),
                              "out_inverted": int(words[7]), "cells": [], "line": number}
        return index

    def read_cell(self, number, words, chain):
        if chain is None:
            self.error(number, "cell before the first chain")
        cells = self.chains[chain]["cells"]
        if len(words) != 4 or words[1] != str(len(cells)) or words[3] not in ("0", "1"):
            self.error(number, f"cell line is not 'cell {len(cells)} NAME 0|1'")
        cells.append((words[2], int(words[3])))

    def read_pins(self, number, key, values):
        if key == "inputs":
            self.inputs = values
        elif key == "outputs":
            self.outputs = values
        else:
            if len(values) != 1 or not re.fullmatch(r"[01]+", values[0]):
                self.error(number, "shift_pins is not one string of 0 and 1")
            self.held = values[0]

    def open_pattern(self, number, words):
        if len(words) != 4 or words[2] != "captures" or not words[1].isdigit() or not words[3].isdigit():
            self.error(number, "pattern line is not 'pattern N captures K'")
        if int(words[1]) != len(self.patterns):
            self.error(number, f"pattern {words[1]} where {len(self.patterns)} was due")
        if self.inputs is None or self.outputs is None or self.held is None:
            self.error(number, "pattern before the inputs, outputs and shift_pins lines")
        return {"number": int(words[1]), "captures": int(words[3]), "load": {}, "unload": {},
                "force": {}, "measure": {}, "line": number}

    def read_pattern_line(self, number, key, words, pattern):
        if len(words) != 3 or not words[1].isdigit():
            self.error(number, f"{key} line is not '{key} N STRING'")
        index = int(words[1])
        table = pattern[key]
        if index in table:
            self.error(number, f"{key} {index} given twice in pattern {pattern['number']}")
        if key in ("load", "unload"):
            if index not in self.chains:
                self.error(number, f"{key} of chain {index}, which is not declared")
            alphabet, length = ("01" if key == "load" else "01X"), self.shift
        else:
            if index >= pattern["captures"]:
                self.error(number, f"{key} {index} in a pattern of {pattern['captures']} captures")
            alphabet = "01" if key == "force" else "01X"
            length = len(self.inputs) if key == "force" else len(self.outputs)
        if len(words[2]) != length:
            self.error(number, f"{key} string of {len(words[2])} characters, not {length}")
        if not re.fullmatch(f"[{alphabet}]*", words[2]):
            self.error(number, f"{key} string holds a character outside {alphabet}")
        table[index] = words[2]

    def close_pattern(self, pattern):
        where = f"pattern {pattern['number']} (line {pattern['line']})"
        for key in ("load", "unload"):
            if sorted(pattern[key]) != sorted(self.chains):
                fail(f"{self.path}: {where} has {key} lines for chains {sorted(pattern[key])}")
        for key in ("force", "measure"):
            if sorted(pattern[key]) != list(range(pattern["captures"])):
                fail(f"{self.path}: {where} has {key} lines {sorted(pattern[key])} "
                     f"for {pattern['captures']} captures")
        self.patterns.append(pattern)


def check_against_netlist(patterns, ports, traced, sha):
    """Everything in the file that names the netlist must match it."""
    name, recorded = patterns.header["netlist"]
    if recorded != sha:
        fail(f"netlist sha256 {sha} differs from the pattern file's {recorded} ({name})")

    chains = len(traced)
    if patterns.chain_count != chains or sorted(patterns.chains) != list(range(chains)):
        fail(f"the file declares chains {sorted(patterns.chains)} ({patterns.chain_count}), "
             f"the netlist has {chains}")
    scan_in  = ports.get("scan_in", ("", [], None))[1]
    scan_out = ports.get("scan_out", ("", [], None))[1]
    for index, chain in sorted(patterns.chains.items()):
        where = f"chain {index} (line {chain['line']})"
        if chain["in"] not in scan_in or chain["out"] not in scan_out:
            fail(f"{where}: port {chain['in']} or {chain['out']} does not exist")
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            fail(f"{where}: runs from {chain['in']} to {chain['out']}")
        if chain["length"] != len(chain["cells"]):
            fail(f"{where}: length {chain['length']} with {len(chain['cells'])} cell lines")
        if chain["length"] > patterns.shift:
            fail(f"{where}: length {chain['length']} exceeds shift {patterns.shift}")
        members, out_inverted = traced[index]
        if chain["cells"] != members:
            position = next((p for p, (a, b) in enumerate(zip(chain["cells"], members)) if a != b),
                            min(len(members), len(chain["cells"])))
            seen = members[position] if position < len(members) else "nothing"
            given = chain["cells"][position] if position < len(chain["cells"]) else "nothing"
            fail(f"{where}: position {position} is {given} in the file and {seen} in the netlist")
        if chain["out_inverted"] != out_inverted:
            fail(f"{where}: out_inverted {chain['out_inverted']}, the netlist gives {out_inverted}")

    input_bits  = [bit for name, (direction, bits, _) in ports.items()
                   if direction == "input" and name not in ("clk", "scan_in") for bit in bits]
    output_bits = [bit for name, (direction, bits, _) in ports.items()
                   if direction == "output" and name != "scan_out" for bit in bits]
    for key, listed, present in (("inputs", patterns.inputs, input_bits),
                                 ("outputs", patterns.outputs, output_bits)):
        unknown = [bit for bit in listed if bit not in set(present)]
        if unknown:
            fail(f"{key} names {len(unknown)} unknown ports, first {unknown[0]}")
        if len(set(listed)) != len(listed):
            fail(f"{key} names a port twice")
        missing = [bit for bit in present if bit not in set(listed)]
        if missing:
            fail(f"{key} leaves out {len(missing)} ports, first {missing[0]}")
    if "aclk_out" not in patterns.outputs:
        fail("no aclk_out output to check in shift")

    held = patterns.held
    if len(held) != len(patterns.inputs):
        fail(f"shift_pins has {len(held)} characters for {len(patterns.inputs)} inputs")
    for position, (bit, value) in enumerate(zip(patterns.inputs, held)):
        if value != SHIFT_HELD.get(bit, "0"):
            fail(f"shift_pins holds {bit} at {value}")
    scan_en   = patterns.inputs.index("scan_en")
    test_mode = patterns.inputs.index("test_mode")
    for pattern in patterns.patterns:
        for capture, value in sorted(pattern["force"].items()):
            if value[scan_en] != "0" or value[test_mode] != "1":
                fail(f"pattern {pattern['number']} force {capture}: scan_en {value[scan_en]}, "
                     f"test_mode {value[test_mode]}")
        for index, chain in patterns.chains.items():
            if set(pattern["unload"][index][chain["length"]:]) - {"X"}:
                fail(f"pattern {pattern['number']} unload {index}: a bit beyond the chain is not X")
    if patterns.patterns[0]["captures"] != 0:
        fail("pattern 0, the chain test, has captures")


# ----------------------------------------------------------------------------
# Simulation data
# ----------------------------------------------------------------------------
def shift_words(strings, chains):
    """One word a shift cycle, bit c from chain c's string."""
    rows = ["".join(column)[::-1] for column in zip(*(strings[chain] for chain in range(chains)))]
    value = [int(row.translate(ONES), 2) for row in rows]
    care = [int(row.translate(KNOWN), 2) for row in rows]
    return value, care


def vector(string, known):
    """A string as a number, bit i from character i."""
    return int(string[::-1].translate(ONES if known == "1" else KNOWN), 2)


def write_data(patterns, selected, jobs, faults, mode, work_dir):
    chains   = len(patterns.chains)
    shift    = patterns.shift
    digits   = (chains + 3) // 4
    loads, values, cares = [], [], []
    force, measure_value, measure_care, table = [], [], [], []
    for pattern in selected:
        load, _ = shift_words(pattern["load"], chains)
        value, care = shift_words(pattern["unload"], chains)
        loads += load
        values += value
        cares += care
        table += [pattern["number"], pattern["captures"], len(force)]
        for capture in range(pattern["captures"]):
            force.append(vector(pattern["force"][capture], "1"))
            measure_value.append(vector(pattern["measure"][capture], "1"))
            measure_care.append(vector(pattern["measure"][capture], "01"))

    def write(name, rows, width):
        form = f"{{:0{width}x}}\n"
        (work_dir / name).write_text("".join(form.format(row) for row in rows) or form.format(0))

    write("load.hex", loads, digits)
    write("unload_value.hex", values, digits)
    write("unload_care.hex", cares, digits)
    write("force.hex", force, (len(patterns.inputs) + 3) // 4)
    write("measure_value.hex", measure_value, (len(patterns.outputs) + 3) // 4)
    write("measure_care.hex", measure_care, (len(patterns.outputs) + 3) // 4)
    write("patterns.hex", table, 8)
    write("jobs.hex", [word & 0xFFFFFFFF for job in jobs for word in job], 8)

    names = ", ".join(f'"{name}"' for name in patterns.outputs)
    (work_dir / "patterns_pkg.sv").write_text(
        "package patterns_pkg;\n"
        f"  localparam int    CHAINS        = {chains};\n"
        f"  localparam int    SHIFT         = {shift};\n"
        f"  localparam int    INPUTS        = {len(patterns.inputs)};\n"
        f"  localparam int    OUTPUTS       = {len(patterns.outputs)};\n"
        f"  localparam int    LOADED        = {len(selected)};\n"
        f"  localparam int    CAPTURE_ROWS  = {max(1, len(force))};\n"
        f"  localparam int    JOBS          = {len(jobs)};\n"
        f"  localparam int    FAULT_BITS    = {max(1, faults)};\n"
        f"  localparam bit    ISOLATED      = {int(mode == 'inject')};\n"
        f"  localparam bit    MUTANTS       = {int(mode == 'mutants')};\n"
        f"  localparam bit    RANDOM_WORDS  = {int(MEMORY_FILL == 'random')};\n"
        f"  localparam int    REPORT_LIMIT  = {REPORT_LIMIT};\n"
        f"  localparam string DATA_DIR      = \"{work_dir.resolve()}\";\n"
        f"  localparam logic [INPUTS-1:0] SHIFT_PINS = {len(patterns.inputs)}'h"
        f"{vector(patterns.held, '1'):x};\n"
        f"  localparam string OUTPUT_NAME [OUTPUTS] = '{{{names}}};\n"
        "endpackage\n")


def write_ports(patterns, ports, faults, memories, work_dir):
    lines = []
    for name, (_, bits, span) in ports.items():
        if name in ("clk", "scan_in", "scan_out"):
            continue
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  wire {width}{name};")
    lines.append("")
    for index, bit in enumerate(patterns.inputs):
        lines.append(f"  assign {bit} = pins[{index}];")
    for index, bit in enumerate(patterns.outputs):
        lines.append(f"  assign measured[{index}] = {bit};")
    lines.append("  assign aclk_seen = aclk_out;")
    lines.append("")
    connections = [".clk (clk)", ".scan_in (scan_in)", ".scan_out (scan_out)"]
    connections += [f".{name} ({name})" for name in ports if name not in ("clk", "scan_in", "scan_out")]
    if faults:
        connections.append(".fault_on (fault_on)")
    lines.append("  ttu dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("")
    lines.append("  task automatic set_memories();")
    for depth in sorted({depth for _, depth, _ in memories}):
        lines.append(f"    for (int word = 0; word < {depth}; word++) begin")
        for instance, size, width in memories:
            if size == depth:
                lines.append(f"      dut.{instance} .memory[word] = {width}'(memory_word());")
        lines.append("    end")
    for instance, _, width in memories:
        lines.append(f"    dut.{instance} .rd_out = {width}'(memory_word());")
    lines.append("  endtask")
    (work_dir / "ports.svh").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def read_faults(path):
    """Every fault of a fault list as its six words."""
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[2] not in ("0", "1"):
                fail(f"{path} line {number}: not 'instance pin 0|1 class pattern unit'")
            faults.append(words)
    return faults


def without_spares(faults, path, in_use):
    """The faults of every cell but the unused spares. A fault of a spare
    cell out of use must be of class unused and no other fault may be, or
    the list does not fit the netlist and its edit table."""
    for words in faults:
        unused = words[0].startswith(SPARE_PREFIX) and words[0] not in in_use
        if unused != (words[3] == "unused"):
            which = "the spare cells out of the edit table" if EDIT_TABLE else "the spare cells"
            fail(f"{path}: class {words[3]} on {words[0]}; the faults of {which}, and only they, are unused")
    kept = [words for words in faults if words[3] != "unused"]
    print(f"faults: {len(faults) - len(kept)} of the spare cells left out")
    return kept


def spares_of_table(cells):
    """Spare cells in use by the edit table that ECO_EDITS names."""
    try:
        in_use = spares_in_use(EDIT_TABLE, EDIT_ROWS, cells, SPARE_PREFIX)
    except EditTableError as error:
        fail(str(error))
    if EDIT_TABLE:
        print(f"edit table {EDIT_TABLE}: spare cells listed {len(EDIT_ROWS)}, "
              f"in use with their tie cells {len(in_use)}")
    return in_use


def draw_faults(path, in_use):
    """The drawn faults as (kind, words). A fault of the test logic drawn in
    the first two kinds is not drawn again, nor one of the spares in use
    drawn in the first three."""
    faults = without_spares(read_faults(path), path, in_use)
    detected = [words for words in faults if words[3] == "detected"]
    chain = [words for words in faults if words[3] == "chain"]
    logic = [words for words in faults if words[3] in ("detected", "chain")
             and (words[5] == LOGIC_UNIT or TEST_LOGIC.search(words[0]))]
    print(f"faults: {len(detected)} detected, {len(chain)} chain, {len(logic)} of them in the test logic "
          f"({sum(words[5] == LOGIC_UNIT for words in faults)} in unit {LOGIC_UNIT}) in {path}")

    draw = random.Random(int(SEED))
    picked = []
    for kind, population, count in (("detected", detected, SAMPLE), ("chain", chain, CHAIN_SAMPLE)):
        if len(population) < count:
            fail(f"{len(population)} faults of class {kind}, fewer than the {count} asked for")
        picked += [(kind, words) for words in draw.sample(population, count)]
    taken = {tuple(words[:3]) for _, words in picked}
    logic = [words for words in logic if tuple(words[:3]) not in taken]
    if len(logic) < LOGIC_SAMPLE:
        fail(f"{len(logic)} faults of the test logic left, fewer than the {LOGIC_SAMPLE} asked for")
    picked += [("test logic", words) for words in draw.sample(logic, LOGIC_SAMPLE)]
    print(f"injecting {SAMPLE} detected, {CHAIN_SAMPLE} chain and {LOGIC_SAMPLE} test logic faults, seed {SEED}")
    if EDIT_TABLE:
        taken = {tuple(words[:3]) for _, words in picked}
        spares = [words for words in faults if words[0] in in_use]
        shown = [words for words in spares if words[3] in ("detected", "chain") and tuple(words[:3]) not in taken]
        picked += [("edit table", words) for words in shown]
        print(f"injecting {len(shown)} more detected and chain faults of the spare cells in use, of their "
              f"{len(spares)} faults")
    return picked


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def simulate(files, work_dir):
    command = os.environ.get("GATE_SIMULATOR", "")
    if "{files}" not in command or "{top}" not in command:
        fail("GATE_SIMULATOR is not set to a command with {files} and {top}")
    file_list = work_dir / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    run = command.format(files=file_list.resolve(), top=TOP, seed=SEED)
    log = work_dir / "patterns.log"
    lines = []
    begun = None
    launched = time.monotonic()
    with log.open("w") as handle:
        process = subprocess.Popen(run, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work_dir)
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line == "START" and begun is None:
                begun = time.monotonic()
            elif line.startswith(("MISMATCH", "ACLK", "PATTERN", "SUMMARY", "PASS", "FAIL")) \
                    or "rror" in line:
                print(line)
        process.wait()
    ended = time.monotonic()
    if begun is None:
        fail(f"the simulation did not start, see {log}")
    print(f"build {begun - launched:.1f} s, run {ended - begun:.1f} s")
    return process.returncode, lines, ended - begun


def load(netlist, patterns_path):
    """The pattern file and the netlist's ports and cells, once every line
    of the file that names the netlist matches it."""
    if not netlist.is_file():
        fail(f"netlist {netlist} not found")
    if not patterns_path.is_file():
        fail(f"pattern file {patterns_path} not found")
    WORK_DIR.mkdir(parents=True, exist_ok=True)

    patterns = PatternFile(patterns_path)
    print(f"pattern file {patterns_path}, sha256 {hashlib.sha256(patterns_path.read_bytes()).hexdigest()}, "
          f"{len(patterns.patterns)} patterns, "
          f"{sum(p['captures'] for p in patterns.patterns)} captures")

    text = netlist.read_bytes()
    sha = hashlib.sha256(text).hexdigest()
    ports = read_ports(text.decode())
    cells, loads, chains = scan_shift.read_netlist(netlist)
    traced = trace_cells(cells, loads, chains)
    check_against_netlist(patterns, ports, traced, sha)
    print(f"netlist {netlist}, sha256 {sha}, {chains} chains match the file")
    return patterns, ports, cells, loads


def run_bench(patterns, ports, cells, selected, jobs, faults, mode, netlist):
    """Simulates the bench on a netlist; returns its exit status and its
    output lines."""
    write_data(patterns, selected, jobs, faults, mode, WORK_DIR)
    memories = [(name, *MEMORY_SHAPE[kind]) for name, (kind, _) in cells.items() if kind in MEMORY_SHAPE]
    write_ports(patterns, ports, faults, memories, WORK_DIR)
    files = scan_shift.write_models(WORK_DIR) + sorted(scan_shift.OWN_MODELS.glob("*.v"))
    files += [netlist, WORK_DIR / "patterns_pkg.sv", TESTBENCH]
    status, lines, seconds = simulate(files, WORK_DIR)

    summary = next((line for line in lines if line.startswith("SUMMARY")), None)
    if summary is None:
        fail(f"the simulation gave no summary, see {WORK_DIR / 'patterns.log'}")
    cycles = int(re.search(r"cycles (\d+)", summary)[1])
    print(f"{cycles} cycles in {seconds:.1f} s, {cycles / seconds:.0f} cycles/s, SRAM words {MEMORY_FILL}")
    return status, lines


def prove(patterns, ports, cells):
    count = int(COUNT) if COUNT else len(patterns.patterns) - FIRST
    if FIRST < 0 or count <= 0 or FIRST + count > len(patterns.patterns):
        fail(f"FIRST={FIRST} COUNT={count} is not a range of the {len(patterns.patterns)} patterns")
    selected = patterns.patterns[FIRST:FIRST + count]
    jobs = [(index, 0, -1) for index in range(len(selected))]
    status, lines = run_bench(patterns, ports, cells, selected, jobs, 0, "proof", NETLIST)
    if status != 0 or "PASS" not in lines:
        fail(f"patterns {FIRST} to {FIRST + len(selected) - 1} do not pass, see {WORK_DIR / 'patterns.log'}")
    print("PASS")


def inject(patterns, ports, cells, in_use):
    picked = draw_faults(FAULTS, in_use)
    if not picked:
        fail(f"no fault drawn from {FAULTS}")
    for _, words in picked:
        if words[3] == "chain" and words[4] != "0":
            print(f"NOTE chain fault {' '.join(words)} names pattern {words[4]}; it runs with pattern 0")
            words[4] = "0"
        if not words[4].isdigit() or int(words[4]) >= len(patterns.patterns):
            fail(f"fault {' '.join(words)} names no pattern of the file")
    netlist = WORK_DIR / "fault_netlist.v"
    problems = write_fault_netlist(NETLIST, netlist, [[(w[0], w[1], w[2])] for _, w in picked])
    for index, problem in sorted(problems.items()):
        print(f"NOT INJECTED fault {index + 1}: {' '.join(picked[index][1])}: {problem}")
    named = sorted({int(words[4]) for _, words in picked})
    numbers = sorted(set(named) | {number + 1 for number in named if number + 1 < len(patterns.patterns)})
    selected = [patterns.patterns[number] for number in numbers]
    local = {number: index for index, number in enumerate(numbers)}
    local[len(patterns.patterns)] = -1
    jobs = [(local[number], 0, local[number + 1]) for number in named]
    jobs += [(local[int(words[4])], index + 1, local[int(words[4]) + 1])
             for index, (_, words) in enumerate(picked) if index not in problems]
    status, lines = run_bench(patterns, ports, cells, selected, jobs, len(picked), "inject", netlist)

    results = {}
    good_runs = []
    for line in lines:
        match = re.match(r"JOB \d+ fault (\d+) pattern (\d+) hard (\d+) unknown (\d+)", line)
        if match and match[1] == "0":
            good_runs.append(line)
        elif match:
            results[int(match[1])] = (int(match[3]), int(match[4]))
    good_bad = [line for line in good_runs if not line.endswith("hard 0 unknown 0")]
    caught, missed = [], []
    for index, (kind, words) in enumerate(picked):
        hard, unknown = results.get(index + 1, (0, 0))
        if index in problems:
            missed.append((kind, words, problems[index]))
        elif index + 1 not in results:
            missed.append((kind, words, "not run"))
        elif hard > 0:
            caught.append(kind)
        elif unknown > 0:
            missed.append((kind, words, f"only unknown values, at {unknown} strobes"))
        else:
            missed.append((kind, words, "no mismatch"))
    print(f"fault-free runs: {len(good_runs)} patterns, each unloaded with the next pattern's load, "
          f"{len(good_bad)} with mismatches")
    for line in good_bad:
        print(f"  {line}")
    for kind in ("detected", "chain", "test logic") + (("edit table",) if EDIT_TABLE else ()):
        drawn = sum(1 for drawn_kind, _ in picked if drawn_kind == kind)
        hit = caught.count(kind)
        print(f"{kind:10s}  injected {drawn:4d}  caught {hit:4d}  missed {drawn - hit:4d}")
    listing = "".join(f"{kind}: {' '.join(words)}: {reason}\n" for kind, words, reason in missed)
    (WORK_DIR / "missed.txt").write_text(listing)
    for line in listing.splitlines():
        print(f"MISSED {line}")
    if status != 0 or "DONE" not in lines or good_bad or missed or len(good_runs) != len(named):
        fail("fault injection found misses or fault-free mismatches")
    print("PASS")


def main():
    if MEMORY_FILL not in ("x", "random"):
        fail(f"MEMORY_FILL is {MEMORY_FILL}, not x or random")
    patterns, ports, cells, _ = load(NETLIST, PATTERNS)
    in_use = spares_of_table(cells)
    if FAULTS:
        inject(patterns, ports, cells, in_use)
    else:
        prove(patterns, ports, cells)


if __name__ == "__main__":
    main()
