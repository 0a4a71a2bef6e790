#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Netlist with the rows of an edit table applied
# ============================================================================
"""Usage: eco_netlist.py BASE TABLE OUT [SPEF OUT_SPEF]

Writes BASE with every row of the edit table TABLE applied, as the ECO
stage would connect the spares, for the cases of the ECO's own checks.
With SPEF, also writes the base parasitics with the moved pins taken off
their old nets and joined to their new ones by 1 ohm, so that a timer
reads netlist and parasitics without a warning. The figures are not those
of a layout.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path


def stop(reason):
    sys.exit(f"eco_netlist: {reason}")


def verilog(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bB][01]", net):
        return net
    return "\\" + net + " "


def pattern(net):
    return re.escape(verilog(net).rstrip()) + r"\s*"


def statement(text, instance):
    match = re.search(r"\n\s*(\w+)\s+" + pattern(instance) + r"\((.*?)\);", text, re.S)
    if match is None:
        stop(f"{instance} is not in the netlist")
    return match


if len(sys.argv) not in (4, 6):
    stop("usage: eco_netlist.py BASE TABLE OUT [SPEF OUT_SPEF]")
base, table, out = map(Path, sys.argv[1:4])
text = base.read_text()

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Each move is (instance, pin, old net, new net), with None for no net.
rows    = [line.split() for line in table.read_text().splitlines() if line.split() and not line.startswith("#")]
added   = []
moves   = []
masters = {}
drivers = {}
for words in rows:
    if len(words) != 5:
        stop(f"{table}: row not understood: {' '.join(words)}")
    spare, _, inputs, output, taken = words
    pin, net = output.split("=")
    drivers[net] = (spare, pin)

    # Spare pins
    match = statement(text, spare)
    masters[spare] = match[1]
    pins = {name: value.lstrip("\\") for name, value in re.findall(r"\.(\w+)\(\s*(\S*?)\s*\)", match[2])}
    changes = dict(item.split("=") for item in inputs.split(","))
    changes[pin] = net
    moves += [(spare, name, pins.get(name) or None, value) for name, value in changes.items()
              if pins.get(name) != value]
    pins.update(changes)
    pin_list = ",\n    ".join(f".{name}({verilog(value)})" for name, value in pins.items())
    text = text[:match.start(2)] + pin_list + text[match.end(2):]

    # Connections taken over, none where the output only feeds other spares
    for item in taken.split(",") if taken != "-" else []:
        target, old = item.split("=")
        instance, target_pin = target.rsplit("/", 1)
        match = statement(text, instance)
        masters[instance] = match[1]
        connection = re.compile(r"\." + target_pin + r"\(\s*" + pattern(old) + r"\)")
        if not connection.search(match[2]):
            stop(f"{instance}/{target_pin} is not on {old}")
        changed = connection.sub(f".{target_pin}({verilog(net)})", match[2], count=1)
        moves.append((instance, target_pin, old, net))
        text = text[:match.start(2)] + changed + text[match.end(2):]

    if not re.search(r"\bwire\s+" + pattern(net) + ";", text):
        added.append(net)

# Output nets
first_wire = re.search(r"\n\s*wire\s", text)
declarations = "".join(f"\n wire {verilog(net)};" for net in added)
text = text[:first_wire.start()] + declarations + text[first_wire.start():]
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
print(f"eco_netlist: {out}, {len(rows)} spares connected, {len(added)} nets added")

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if len(sys.argv) != 6:
    sys.exit(0)
spef, out_spef = map(Path, sys.argv[4:6])
source = spef.read_text()

# Instances and nets by name, without the escapes of either format
names = {}
for index, name in re.findall(r"^\*(\d+)\s+(\S+)\s*$", source[:source.find("*D_NET")], re.M):
    names[name.replace("\\", "")] = f"*{index}"


def node(instance, pin):
    return f"{names.get(instance, instance)}:{pin}"


lost   = defaultdict(set)
gained = defaultdict(list)
for instance, pin, old, new in moves:
    if old:
        lost[old].add(node(instance, pin))
    if new:
        gained[new].append((instance, pin))


def joined(net, block):
    """The D_NET block of a net with its moved pins taken off and its new
    pins joined to its driver."""
    lines = [line for line in block.splitlines() if not set(line.split()) & lost[net]]
    conn = lines.index("*CONN")
    cap = lines.index("*CAP") if "*CAP" in lines else None
    res = lines.index("*RES") if "*RES" in lines else None
    driver = next((line.split()[1] for line in lines[conn + 1:cap or res]
                   if line.split()[2:3] == ["O"]), None)
    new_conn, new_cap, new_res = [], [], []
    for instance, pin in gained[net]:
        if (instance, pin) == drivers.get(net):
            continue
        new_conn.append(f"*I {node(instance, pin)} I *D {masters[instance]}")
        new_cap.append(node(instance, pin))
        new_res.append(node(instance, pin))
    if new_res and driver is None:
        stop(f"{net} has no driver in {spef}")
    caps = lines[cap + 1:res] if cap is not None else []
    resistors = lines[res + 1:-1] if res is not None else []
    last_cap = max((int(line.split()[0]) for line in caps), default=0)
    last_res = max((int(line.split()[0]) for line in resistors), default=0)
    caps += [f"{last_cap + number} {pin} 0" for number, pin in enumerate(new_cap, 1)]
    resistors += [f"{last_res + number} {driver} {pin} 1 " for number, pin in enumerate(new_res, 1)]
    return "\n".join(lines[:(cap or res or len(lines) - 1)] + new_conn + ["*CAP"] + caps
                     + ["*RES"] + resistors + ["*END"]) + "\n"


def fresh(net):
    """A D_NET block for a net that the edit table adds."""
    spare, pin = drivers[net]
    block = f"*D_NET {net} 0\n*CONN\n*I {node(spare, pin)} O *D {masters[spare]}\n*CAP\n*RES\n*END\n"
    return joined(net, block)


changed  = set(lost) | set(gained)
by_index = {index: name for name, index in names.items()}
parts    = []
found    = set()
position = 0
for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", source, re.M | re.S):
    net = by_index.get(match[1], match[1].replace("\\", ""))
    if net not in changed:
        continue
    parts.append(source[position:match.start()])
    parts.append(joined(net, match[0]))
    position = match.end()
    found.add(net)
parts.append(source[position:])
parts += [fresh(net) for net in added]
missing = changed - found - set(added)
if missing:
    stop(f"{len(missing)} nets of the moves have no parasitics in {spef}, first {min(missing)}")
out_spef.write_text("".join(parts))
print(f"eco_netlist: {out_spef}, {len(found)} nets joined again, {len(added)} added")
