#!/usr/bin/env python3
# ============================================================================
# fault_netlist.py
# Writes a netlist copy with switchable stuck-at faults
# ============================================================================
"""A fault on an input pin replaces that pin's net by a selected constant, and
one on an output pin does so for the whole net the pin drives. Fault k (from 1)
is on while bit k-1 of the added input fault_on is 1. A fault may edit several
pins at once, and an input pin may take the net of another pin of its cell
(value @PIN), which is how the mutants of the test logic are written. The
edit table of an ECO netlist, which ECO_EDITS names, is read here for the
scripts that draw faults.

    python3 tests/patterns/fault_netlist.py NETLIST OUTPUT FAULTS.txt
"""

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan_shift"))

import scan_shift

FLAVOUR  = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HEADER   = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
TIE_CELL = re.compile(r"TIE(LO|HI)\w*_ASAP7_75t_")
ITEM     = re.compile(r"([^=,\s]+)=([^=,\s]+)")


class EditTableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Edit table
# ----------------------------------------------------------------------------
def read_edit_table(path):
    """Rows of the edit table: spare, function, inputs and output as
    {pin: net}, and the pins taken over as (instance, pin, old net)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise EditTableError(f"cannot read the edit table {path}: {error.strerror}")
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"edit table {path} line {number}"
        if len(words) != 5:
            raise EditTableError(f"{where}: not 'spare function inputs output replaces' but {len(words)} columns")
        spare, function, inputs, output, replaces = words
        spare = spare.lstrip("\\")
        columns = {"input": inputs.split(","), "output": [output],
                   "replaced": [] if replaces == "-" else replaces.split(",")}
        for column, items in columns.items():
            for item in items:
                if not ITEM.fullmatch(item) or (column == "replaced" and "/" not in item.split("=")[0]):
                    form = "INSTANCE/PIN=NET" if column == "replaced" else "PIN=NET"
                    raise EditTableError(f"{where}: {column} item '{item}' is not {form}")
        if spare in rows:
            raise EditTableError(f"{where}: spare {spare} is listed twice")
        pins = [item.split("=")[0] for item in columns["input"]]
        if len(set(pins)) != len(pins):
            raise EditTableError(f"{where}: an input pin is given twice")
        rows[spare] = {"function": function,
                       "inputs": dict(item.split("=") for item in columns["input"]),
                       "output": tuple(output.split("=")),
                       "replaces": [tuple(item.split("=")[0].rsplit("/", 1)) + (item.split("=")[1],)
                                    for item in columns["replaced"]]}
    return rows


def edit_table():
    """The path of the table that ECO_EDITS names and its rows, or no path
    and no rows where ECO_EDITS is unset or empty."""
    path = os.environ.get("ECO_EDITS", "")
    return (path, read_edit_table(path)) if path else (None, {})


def spares_in_use(path, rows, cells, prefix):
    """The spare cells that the table puts in use: its rows and the spare
    tie cells that hold their tied inputs."""
    names = {name.lstrip("\\"): name for name in cells}
    for spare in rows:
        if spare not in names:
            raise EditTableError(f"edit table {path} names {spare}, which the netlist does not hold")
        if not spare.startswith(prefix):
            raise EditTableError(f"edit table {path} names {spare}, which is no spare cell")
    tied = {net for row in rows.values() for net in row["inputs"].values()}
    ties = {plain for plain, name in names.items()
            if plain.startswith(prefix) and TIE_CELL.match(cells[name][0])
            and set(cells[name][1].values()) & tied}
    return set(rows) | ties


def cell_pins():
    """Direction of every pin of every cell model, by cell name without its
    flavour."""
    cells = {}
    paths = sorted(scan_shift.KIT_MODELS.glob("*.v")) + sorted(scan_shift.OWN_MODELS.glob("*.v"))
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, names in re.findall(
                    r"\b(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?"
                    r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)", body):
                pins.update((pin.strip(), direction) for pin in names.split(","))
            cells[FLAVOUR.sub("", name)] = pins
    return cells


def reference(net):
    """A net as it must be written in an expression."""
    return net + " " if net.startswith("\\") else net


def pin_connection(statement, pin):
    """Start, end and net of the connection of a pin within its statement.
    A bus bit (A[3]) is found in a concatenation, most significant bit first."""
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if bus is None:
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement)
        return match and (match.start(1), match.end(1), match[1].strip())
    match = re.search(r"\.\s*" + re.escape(bus[1]) + r"\s*\(\s*\{([^{}]*)\}\s*\)", statement)
    if match is None:
        return None
    elements = list(re.finditer(r"\\\S+\s|[^,\s]+", match[1]))
    if int(bus[2]) >= len(elements):
        return None
    element = elements[len(elements) - 1 - int(bus[2])]
    return (match.start(1) + element.start(), match.start(1) + element.end(), element[0].strip())


def write_fault_netlist(source, target, faults):
    """faults: in fault order, each a list of pin edits (instance, pin, value),
    value 0, 1 or @PIN. Returns the faults that could not be placed, by
    index, with the reason."""
    text = Path(source).read_text()
    module = re.search(r"\bmodule\s+ttu\s*\(", text)
    header_end = text.index(");", module.end()) + 2
    body_end = text.index("endmodule", header_end)
    instances = {}
    for match in HEADER.finditer(text, header_end, body_end):
        if match[1] not in ("input", "output", "wire", "inout", "assign", "module"):
            instances[match[2].lstrip("\\")] = (match[1], match.start(), text.index(";", match.end()))
    models = cell_pins()

    def direction(instance, pin):
        return models[FLAVOUR.sub("", instances[instance][0])][re.sub(r"\[\d+\]$", "", pin)]

    problems = {}
    sites = {}
    for index, edits in enumerate(faults):
        for instance, pin, value in edits:
            if instance not in instances:
                problems[index] = f"no instance {instance}"
            elif FLAVOUR.sub("", instances[instance][0]) not in models:
                problems[index] = f"no model of {instances[instance][0]}"
            else:
                pins = models[FLAVOUR.sub("", instances[instance][0])]
                named = [pin] + ([value[1:]] if value.startswith("@") else [])
                missing = [name for name in named if re.sub(r"\[\d+\]$", "", name) not in pins]
                if missing:
                    problems[index] = f"no pin {missing[0]} on {instances[instance][0]}"
                elif value.startswith("@") and direction(instance, pin) == "output":
                    problems[index] = f"output pin {pin} of {instance} cannot take another net"
                elif value not in ("0", "1") and not value.startswith("@"):
                    problems[index] = f"value {value} is not 0, 1 or @PIN"
        if index in problems:
            continue
        for instance, pin, value in edits:
            sites.setdefault((instance, pin), []).append((index, value))

    def source_net(instance, pin):
        master, start, end = instances[instance]
        connection = pin_connection(text[start:end], pin)
        return reference(connection[2]) if connection and connection[2] else None

    edits = []
    declarations = []
    assigns = []
    for number, ((instance, pin), switched) in enumerate(sorted(sites.items())):
        master, start, end = instances[instance]
        is_output = direction(instance, pin) == "output"
        connection = pin_connection(text[start:end], pin)
        wire = f"fault_pin_{number}"
        if connection is None and "[" in pin:
            for index, _ in switched:
                problems[index] = f"no bit {pin} on {instance}"
            continue
        if is_output and (connection is None or not connection[2]):
            for index, _ in switched:
                problems[index] = f"output pin {pin} of {instance} is not connected"
            continue
        choices = []
        for index, value in switched:
            if value.startswith("@"):
                other = source_net(instance, value[1:])
                if other is None:
                    problems[index] = f"pin {value[1:]} of {instance} is not connected"
                    continue
                choices.append(f"fault_on[{index}] ? {other}: ")
            else:
                choices.append(f"fault_on[{index}] ? 1'b{value} : ")
        selected = "".join(choices)
        if connection is None:
            close = start + text[start:end].rindex(")")
            edits.append((close, close, f", .{pin}({wire})"))
            net = "'bz"
        else:
            edits.append((start + connection[0], start + connection[1], wire + " "))
            net = reference(connection[2]) if connection[2] else "'bz"
        declarations.append(f" wire {wire};")
        if is_output:
            assigns.append(f" assign {net}= {selected}{wire};")
        else:
            assigns.append(f" assign {wire} = {selected}{net};")

    pieces = []
    position = 0
    for begin, finish, replacement in sorted(edits):
        pieces.append(text[position:begin])
        pieces.append(replacement)
        position = finish
    pieces.append(text[position:])
    edited = "".join(pieces)

    width = max(1, len(faults))
    edited = edited.replace(text[module.start():module.end()], "module ttu (fault_on,\n    ", 1)
    header_end = edited.index(");", module.start()) + 2
    block = [f" input [{width - 1}:0] fault_on;"] + declarations
    edited = edited[:header_end] + "\n" + "\n".join(block) + "\n" + edited[header_end:]
    body_end = edited.index("endmodule", header_end)
    edited = edited[:body_end] + "\n".join(assigns) + "\n" + edited[body_end:]
    Path(target).write_text(edited)
    return problems


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    faults = []
    for line in Path(sys.argv[3]).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            faults.append([(words[0], words[1], words[2])])
    problems = write_fault_netlist(sys.argv[1], sys.argv[2], faults)
    for index, problem in sorted(problems.items()):
        print(f"fault {index + 1}: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
