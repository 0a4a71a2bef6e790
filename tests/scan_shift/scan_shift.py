#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Traces the scan chains of a netlist and shifts them
# ============================================================================
"""Run from the project's root:

    NETLIST=build/ttu/final.v python3 tests/scan_shift/scan_shift.py

GATE_SIMULATOR, set by the make include in tools/, is the simulator's command
line with {files}, {top} and {seed} standing for the file list, the top
module and the seed. ECO_EDITS names the ECO's edit table, whose spares are
logic here; unset or empty, no spare is in use.
"""

import os
import re
import subprocess
import sys
from pathlib import Path

NETLIST      = Path(os.environ.get("NETLIST", "build/ttu/final.v"))
WORK_DIR     = Path(os.environ.get("WORK_DIR", os.environ.get("RESULTS_DIR", "build/ttu") + "/scan_shift"))
SEED         = os.environ.get("SEED", "1")
FLOW_HOME    = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS   = FLOW_HOME / "platforms/asap7/verilog/stdcell"
OWN_MODELS   = Path("tb/models")
TESTBENCH    = Path(__file__).with_name("scan_shift_tb.sv")
TOP          = "scan_shift_tb"

BUFFER_CELL  = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER     = re.compile(r"INV\w*_ASAP7_75t_")
FLIP_FLOP    = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_")
SCAN_FLOP    = re.compile(r"SDF\w*_ASAP7_75t_")

TIE_CELL     = re.compile(r"TIE(LO|HI)\w*_ASAP7_75t_")
CONSTANT     = re.compile(r"\d+'[bB][01]")

# The ACLK divider register is clocked at the clock root, ahead of the
# balanced tree, and stays a plain flip-flop on no chain.
OFF_CHAIN    = re.compile(r"\\?u_clock_reset\.aclk_divider\b")

# Spare flip-flops are on no chain, with clock, data, scan input and scan
# enable tied low until an ECO wires them. Spares that the edit table lists
# are logic like any other cell.
SPARE_PREFIX = os.environ.get("SPARE_PREFIX", "spare_")
SPARE        = re.compile(r"\\?" + re.escape(SPARE_PREFIX))

# Values that shift holds, at the ports and in the tie cells
SHIFT_PORTS  = {"test_mode": 1, "scan_en": 1}
TIE_PINS     = {"L": 0, "H": 1}
PRIMITIVES   = {"and":  lambda values: int(all(values)),
                "or":   lambda values: int(any(values)),
                "nand": lambda values: int(not all(values)),
                "nor":  lambda values: int(not any(values)),
                "xor":  lambda values: sum(values) % 2,
                "xnor": lambda values: 1 - sum(values) % 2,
                "buf":  lambda values: values[0],
                "not":  lambda values: 1 - values[0]}


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Edit table
# ----------------------------------------------------------------------------
EDIT_ROW   = re.compile(r"[^\s=,/]+=[^\s=,]+")
EDIT_TAKEN = re.compile(r"[^\s=,]+/[^\s=,/]+=[^\s=,]+")
edits_read = None


def spares_in_use():
    """Spares that the edit table of ECO_EDITS lists, each with its row
    number and its output pin and net. The table is read once."""
    global edits_read
    if edits_read is not None:
        return edits_read
    path = os.environ.get("ECO_EDITS", "")
    used = {}
    if path:
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"edit table {path} cannot be read: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                fail(f"{path} line {number}: {len(words)} columns, not 5")
            spare, function, inputs, output, taken = words
            if not spare.startswith(SPARE_PREFIX) or not re.fullmatch(r"[a-z][a-z0-9_]*", function):
                fail(f"{path} line {number}: {spare} {function} is not a spare and a function")
            if (not all(EDIT_ROW.fullmatch(item) for item in inputs.split(","))
                    or not EDIT_ROW.fullmatch(output)
                    or not (taken == "-" or all(EDIT_TAKEN.fullmatch(item) for item in taken.split(",")))):
                fail(f"{path} line {number}: inputs, output or replaced connections not understood")
            if spare in used:
                fail(f"{path} line {number}: {spare} listed again, first on line {used[spare][0]}")
            used[spare] = (number, *output.split("="))
    edits_read = used
    return used


def left_out(name):
    """A spare that the edit table does not list"""
    return bool(SPARE.match(name)) and name.lstrip("\\") not in spares_in_use()


# ----------------------------------------------------------------------------
# Gate functions
# ----------------------------------------------------------------------------
gates_read = None


def gate_functions():
    """Combinational cells of the kit by master without its flavour, each
    with its inputs, its output and the primitives of its function, taken
    from the kit's models. Cells whose models hold anything but primitive
    gates (the sequential ones) are not listed."""
    global gates_read
    if gates_read is not None:
        return gates_read
    gates_read = {}
    for path in sorted(KIT_MODELS.glob("*.v")):
        text = path.read_text()
        for module in re.finditer(r"\bmodule\s+(\w+?)_ASAP7_75t_R\s*\(.*?\);(.*?)\bendmodule\b", text, re.S):
            body = module[2]
            outputs = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
            inputs = re.findall(r"^\s*input\s+([^;]+);", body, re.M)
            function = re.search(r"//\s*Function(.*?)(?://\s*Timing|\bspecify\b|$)", body, re.S)
            if len(outputs) != 1 or "," in outputs[0] or not inputs or function is None:
                continue
            statements = [line.strip() for line in re.sub(r"//[^\n]*", "", function[1]).split(";")]
            statements = [line for line in statements if line and not line.startswith("wire ")]
            primitives = []
            for statement in statements:
                match = re.fullmatch(r"(\w+)\s*\(([^()]*)\)", statement)
                if match is None or match[1] not in PRIMITIVES:
                    primitives = None
                    break
                nets = [net.strip() for net in match[2].split(",")]
                primitives.append((match[1], nets[0], nets[1:]))
            if primitives:
                names = [name.strip() for group in inputs for name in group.split(",")]
                gates_read[module[1]] = (names, outputs[0].strip(), primitives)
    if not gates_read:
        fail(f"no combinational cell model in {KIT_MODELS}")
    return gates_read


def evaluate(gate, values):
    """Output of a gate for its input values, or None if its primitives
    do not resolve."""
    _, output, primitives = gate
    nets = dict(values)
    pending = list(primitives)
    while pending:
        ready = [primitive for primitive in pending if all(net in nets for net in primitive[2])]
        if not ready:
            return None
        for kind, target, sources in ready:
            nets[target] = PRIMITIVES[kind]([nets[net] for net in sources])
            pending.remove((kind, target, sources))
    return nets.get(output)


# ----------------------------------------------------------------------------
# Values held in shift
# ----------------------------------------------------------------------------
shift_read = None


def shift_values(cells, loads):
    """Nets at a constant value in shift: test_mode and scan_en at 1, tie
    cells and constants, and what buffers and inverters carry on from them.
    The values of one netlist are kept for the calls that follow."""
    global shift_read
    if shift_read is not None and shift_read[0] is cells:
        return shift_read[1]
    held = dict(SHIFT_PORTS)
    held.update({"1'b0": 0, "1'b1": 1, "1'B0": 0, "1'B1": 1})
    for master, pins in cells.values():
        if TIE_CELL.match(master):
            held.update({pins[pin]: value for pin, value in TIE_PINS.items() if pins.get(pin)})
    pending = list(held)
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if pin != "A" or not pins.get("Y") or pins["Y"] in held:
                continue
            if master == "assign" or BUFFER_CELL.match(master):
                held[pins["Y"]] = held[net]
            elif INVERTER.match(master):
                held[pins["Y"]] = 1 - held[net]
            else:
                continue
            pending.append(pins["Y"])
    shift_read = (cells, held)
    return held


def through_gate(instance, pin, cells, held):
    """How a value at one input of a cell reaches its output net in shift:
    ("passed", inversion, net) where every other input is held at a value
    that lets it through, ("held", value, net) where they hold the output,
    None where an input is free or the cell is no combinational gate."""
    master, pins = cells[instance]
    gate = gate_functions().get(re.sub(r"_ASAP7_75t_\w+$", "", master))
    if gate is None or pin not in gate[0] or not pins.get(gate[1]):
        return None
    values = {}
    for other in gate[0]:
        if other != pin:
            if pins.get(other) not in held:
                return None
            values[other] = held[pins[other]]
    low = evaluate(gate, {**values, pin: 0})
    high = evaluate(gate, {**values, pin: 1})
    if low is None or high is None:
        return None
    return ("held" if low == high else "passed", low, pins[gate[1]])


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Cells and their pin nets, net loads and the scan port width of ttu."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    body = re.search(r"\bmodule\s+ttu\b(.*?)\bendmodule\b", text, re.S)
    if body is None:
        fail(f"{path} holds no module ttu")

    width = re.search(r"\binput\s+\[(\d+):0\]\s+scan_in\b", body.group(1))
    if width is None:
        fail(f"{path} has no scan_in bus")

    name = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    value = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01])"
    cells = {}
    loads = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        alias = re.fullmatch(r"assign\s+" + name + r"\s*=\s*" + name, statement)
        if alias:
            cells[f"assign {alias[1]}"] = ("assign", {"A": alias[2], "Y": alias[1]})
            loads.setdefault(alias[2], []).append((f"assign {alias[1]}", "A"))
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+" + name + r"\s*\((.*)\)$", statement, re.S)
        if instance is None or instance[1] in ("input", "output", "wire", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*" + value + r"?\s*\)", instance[3]))
        cells[instance[2]] = (instance[1], pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((instance[2], pin))
    return cells, loads, int(width[1]) + 1


def next_elements(net, cells, loads, chains, held=None, gates=None):
    """The scan inputs and scan outputs that a net reaches through buffers,
    inverters and gates that shift holds open, each with the inversions on
    the way. held defaults to the shift values of the netlist. gates, where
    given, is a list that receives (instance, verdict) for each gate passed
    on the way to what is found ("passed") and each gate that stops the
    net ("held at 0", "held at 1" or "not in the edit table")."""
    if held is None:
        held = shift_values(cells, loads)
    found = []
    pending = [(net, 0, ())]
    seen = set()
    while pending:
        net, inversions, route = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        reached = []
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port and int(port[1]) < chains:
            reached.append(("out", int(port[1]), inversions))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if pin == "SI":
                reached.append(("flop", instance, inversions))
            elif pin == "A" and (master == "assign" or BUFFER_CELL.match(master)):
                pending.append((pins.get("Y", ""), inversions, route))
            elif pin == "A" and INVERTER.match(master):
                pending.append((pins.get("Y", ""), inversions + 1, route))
            elif master != "assign" and not FLIP_FLOP.match(master):
                verdict = through_gate(instance, pin, cells, held)
                if verdict is None:
                    continue
                kind, value, output = verdict
                if kind == "passed" and not left_out(instance):
                    pending.append((output, inversions + value, route + (instance,)))
                elif gates is not None:
                    gates.append((instance, "not in the edit table" if kind == "passed" else f"held at {value}"))
        found += reached
        if reached and gates is not None:
            gates += [(instance, "passed") for instance in route if (instance, "passed") not in gates]
    return found


def trace_chains(cells, loads, chains):
    lengths   = []
    inverted  = []
    on_chain  = set()
    passed    = []
    held      = shift_values(cells, loads)
    for chain in range(chains):
        net       = f"scan_in[{chain}]"
        length    = 0
        inversion = 0
        passes    = 0
        while True:
            met = []
            found = next_elements(net, cells, loads, chains, held, met)
            if len(found) != 1:
                where = "scan_in" if length == 0 else f"flip-flop {length}"
                stops = [name.lstrip("\\") + " " + verdict for name, verdict in met if verdict != "passed"]
                reason = f", stopped at {', '.join(stops)}" if stops and not found else ""
                fail(f"chain {chain} leads from {where} to {len(found)} scan inputs or outputs{reason}")
            through = [name.lstrip("\\") for name, verdict in met if verdict == "passed"]
            passed += through
            passes += len(through)
            kind, target, inversions = found[0]
            inversion += inversions
            if kind == "out":
                if target != chain:
                    fail(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in on_chain:
                fail(f"chain {chain} reaches {target} a second time")
            on_chain.add(target)
            length += 1
            pins = cells[target][1]
            if "QN" in pins:
                net = pins["QN"]
                inversion += 1
            else:
                net = pins.get("Q", "")
        lengths.append(length)
        inverted.append(inversion % 2)
        print(f"chain {chain:2d}  length {length:5d}  inversions {inversion:5d}  gates {passes}")

    flops = [name for name, (master, _) in cells.items() if FLIP_FLOP.match(master)]
    spares = [name for name in flops if left_out(name)]
    missing = [name for name in flops if name not in on_chain and not OFF_CHAIN.match(name) and not left_out(name)]
    print(f"flip-flops {len(flops)}, on chains {len(on_chain)}, spare flip-flops left out {len(spares)}")
    print(f"gates passed on the chains {len(passed)}" + (f", first {passed[0]}" if passed else ""))
    if missing:
        fail(f"{len(missing)} flip-flops on no chain, first {missing[0]}")
    if min(lengths) == 0:
        fail(f"chain {lengths.index(0)} holds no flip-flop")
    return lengths, inverted


def check_clocks(cells):
    """Every flip-flop but the spares takes its clock from a net that is
    neither open, nor a constant, nor driven by a tie cell. Returns the
    nets that tie cells drive."""
    tied = {pins[pin] for master, pins in cells.values() if TIE_CELL.match(master)
            for pin in ("L", "H") if pin in pins}
    unclocked = [name for name, (master, pins) in cells.items()
                 if FLIP_FLOP.match(master) and not left_out(name)
                 and (not pins.get("CLK") or pins["CLK"] in tied or CONSTANT.fullmatch(pins["CLK"]))]
    if unclocked:
        fail(f"{len(unclocked)} flip-flops with the clock pin tied or open, first {unclocked[0]}")
    return tied


# ----------------------------------------------------------------------------
# Scan ports in functional operation
# ----------------------------------------------------------------------------
def check_scan_ports(cells, loads, chains, tied):
    """The functional constraints drop the setup check from scan_in, since
    with scan_en at 0 no flip-flop selects SI. That holds only if scan_in
    reaches SI pins alone and every scan flip-flop but the spares takes SE
    from scan_en. A spare takes SE from a tie cell. Returns the misses
    found."""
    misses = []
    for chain in range(chains):
        pending = [f"scan_in[{chain}]"]
        while pending:
            net = pending.pop()
            for instance, pin in loads.get(net, []):
                master, pins = cells[instance]
                if pin in ("SI", "Y", "Q", "QN"):
                    continue
                if pin == "A" and (master == "assign" or BUFFER_CELL.match(master)):
                    pending.append(pins.get("Y", ""))
                    continue
                misses.append(f"scan_in[{chain}] reaches {instance}/{pin}, which is not a scan input")

    enabled = set()
    inverted = set()
    pending = [("scan_en", 0)]
    while pending:
        net, inversions = pending.pop()
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if pin == "SE" and SCAN_FLOP.match(master):
                (inverted if inversions % 2 else enabled).add(instance)
            elif pin == "A" and (master == "assign" or BUFFER_CELL.match(master)):
                pending.append((pins.get("Y", ""), inversions))
            elif pin == "A" and INVERTER.match(master):
                pending.append((pins.get("Y", ""), inversions + 1))
    if inverted:
        misses.append(f"{len(inverted)} scan flip-flops take SE from scan_en inverted, first {min(inverted)}")
    scan_flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and not left_out(name)]
    others = [name for name in scan_flops if name not in enabled]
    if others:
        misses.append(f"{len(others)} scan flip-flops take SE from elsewhere than scan_en, first {others[0]}")
    spares = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and left_out(name)]
    loose = [name for name in spares
             if not (cells[name][1].get("SE") in tied or CONSTANT.fullmatch(cells[name][1].get("SE") or ""))]
    if loose:
        misses.append(f"{len(loose)} spare scan flip-flops with SE not tied, first {loose[0]}")
    if not misses:
        print(f"scan_in reaches SI pins alone; scan_en drives SE of all {len(scan_flops)} scan flip-flops, "
              f"SE of {len(spares)} spare scan flip-flops tied")
    return misses


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def write_models(work_dir):
    """The kit ships models of its RVT cells only. LVT and SLVT cells have
    the same functions, so their models are the RVT ones renamed, written
    outside the project at run time. The Verilator stand-in (dff.v) is left
    out, since the kit's own flip-flop models run in four states."""
    own = {path.stem for path in OWN_MODELS.glob("*.v")}
    kit = [path for path in sorted(KIT_MODELS.glob("*.v")) if path.name != "dff.v"]
    if not kit:
        fail(f"no cell models in {KIT_MODELS}")
    models = list(kit)
    for flavour in ("L", "SL"):
        text = "\n".join(path.read_text() for path in kit)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        for name in own:
            text = re.sub(r"\bmodule\s+" + re.escape(name) + r"\b.*?\bendmodule\b", "", text, flags=re.S)
        target = work_dir / f"cells_{flavour}.v"
        target.write_text(text)
        models.append(target)
    return models


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def main():
    if not NETLIST.is_file():
        fail(f"netlist {NETLIST} not found")
    command = os.environ.get("GATE_SIMULATOR", "")
    if "{files}" not in command or "{top}" not in command:
        fail("GATE_SIMULATOR is not set to a command with {files} and {top}")

    used = spares_in_use()
    cells, loads, chains = read_netlist(NETLIST)
    print(f"netlist {NETLIST}, {len(cells)} cells, {chains} chains")
    absent = [name for name in used if name not in cells]
    if absent:
        fail(f"{len(absent)} spares of the edit table are not in the netlist, first {absent[0]}")
    astray = [f"{name}/{pin}" for name, (_, pin, net) in used.items()
              if (cells[name][1].get(pin) or "").lstrip("\\") != net]
    if astray:
        fail(f"{len(astray)} spare outputs of the edit table are not on their nets, first {astray[0]}")
    print(f"edit table {os.environ.get('ECO_EDITS') or 'none'}, spares in use {len(used)}")
    lengths, inverted = trace_chains(cells, loads, chains)
    tied = check_clocks(cells)
    misses = check_scan_ports(cells, loads, chains, tied)
    for miss in misses:
        print(f"MISS: {miss}")

    WORK_DIR.mkdir(parents=True, exist_ok=True)
    package = WORK_DIR / "scan_chains_pkg.sv"
    package.write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n"
        "endpackage\n")

    files = write_models(WORK_DIR) + sorted(OWN_MODELS.glob("*.v")) + [NETLIST, package, TESTBENCH]
    file_list = WORK_DIR / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))

    log = WORK_DIR / "scan_shift.log"
    run = command.format(files=file_list, top=TOP, seed=SEED)
    with log.open("w") as handle:
        result = subprocess.run(run, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    for line in lines:
        if re.match(r"chain\s+\d+:|chain\s+\d+\s+length", line):
            print(line)
    if result.returncode != 0 or "PASS" not in [line.strip() for line in lines]:
        fail(f"simulation did not pass, see {log}")
    if misses:
        fail(f"{len(misses)} scan port misses")
    print("PASS")


if __name__ == "__main__":
    main()
