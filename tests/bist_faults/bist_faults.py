#!/usr/bin/env python3
# ============================================================================
# bist_faults.py
# Injects bypass mux faults into the testbench's BIST run
# ============================================================================
"""Run from the project's root:

    NETLIST=build/ttu/final.v FAULTS=build/ttu/patterns/faults.txt \\
        python3 tests/bist_faults/bist_faults.py

Draws SAMPLE faults (default 40) of class bist from FAULTS with SEED. Where
the list has no such class, or FAULTS is empty, they are drawn from the
memory legs of every bypass mux in the netlist: A1 stuck at 0 and 1, A2
stuck at 0 and B2 stuck at 1. No fault of a spare cell is drawn; ECO_EDITS
names the edit table whose spare cells, with the spare tie cells that hold
their tied inputs, are logic and hold no unused fault. Each fault
runs the testbench's BIST test on a copy of the netlist with that fault
switched on, and counts as caught where the BIST fail register reads
non-zero after the run. A fault-free run goes first and must pass the whole
test with the register at 0. JOBS runs go side by side, each limited to
TIMEOUT seconds. The report's last line is

    BIST_INJECTION injected N caught C missed M
"""

import hashlib
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan_shift"))
sys.path.insert(0, str(ROOT / "tests" / "patterns"))

import scan_shift
from fault_netlist import EditTableError, edit_table, spares_in_use, write_fault_netlist

NETLIST   = Path(os.environ.get("NETLIST", "build/ttu/final.v"))
FAULTS    = os.environ.get("FAULTS", "")
WORK_DIR  = Path(os.environ.get("WORK_DIR", os.environ.get("RESULTS_DIR", "build/ttu") + "/bist_faults"))
REPORT    = Path(os.environ.get("REPORT", str(WORK_DIR / "bist_injection.rpt")))
SAMPLE    = int(os.environ.get("SAMPLE", "40"))
SEED      = os.environ.get("SEED", "1")
JOBS      = int(os.environ.get("JOBS", "4"))
TIMEOUT   = int(os.environ.get("TIMEOUT", "3600"))
TESTBENCH = Path(__file__).with_name("bist_faults_tb.sv")
TOP       = "bist_faults_tb"
SOURCES   = [Path("rtl/ttu_pkg.sv"), Path("model/ttu_model.sv"), Path("tb/ttu_tb.sv")]

MUX       = re.compile(r"\.g_bit\[\d+\]\.(g_lookup\.)?u_(lookup|update)_mux$")
SPARE     = "spare_"
LEGS      = (("A1", "0"), ("A1", "1"), ("A2", "0"), ("B2", "1"))
WRAPPER   = re.compile(r"g_lane\[(\d+)\]\.g_used\.u_lane\.g_type\[(\d+)\]\."
                       r"(u_filter\.u_bank_a|u_filter\.u_bank_b|u_table\.u_subtable_0|u_table\.u_subtable_1|u_action\.u_bank)\.")
MACRO_BIT = {"u_filter.u_bank_a": 0, "u_filter.u_bank_b": 1, "u_table.u_subtable_0": 4,
             "u_table.u_subtable_1": 5, "u_action.u_bank": 8}
MACROS    = 10


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def fail_bit(instance):
    """The bit of the BIST fail register that the instance's wrapper sets."""
    match = WRAPPER.search(instance)
    if match is None:
        return None
    lane, kind, wrapper = int(match[1]), int(match[2]), match[3]
    step = 1 if wrapper == "u_action.u_bank" else 2
    return MACROS * lane + MACRO_BIT[wrapper] + step * kind


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def draw_faults(cells, table, rows):
    try:
        in_use = spares_in_use(table, rows, cells, SPARE)
    except EditTableError as error:
        fail(str(error))
    if table:
        print(f"edit table {table}: spare cells listed {len(rows)}, in use with their tie cells {len(in_use)}")
    which = "the spare cells out of the edit table" if table else "the spare cells"
    population = []
    if FAULTS:
        with open(FAULTS) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 6 or words[2] not in ("0", "1"):
                    fail(f"{FAULTS} line {number}: not 'instance pin 0|1 class pattern unit'")
                unused = words[0].startswith(SPARE) and words[0] not in in_use
                if unused != (words[3] == "unused"):
                    fail(f"{FAULTS} line {number}: class {words[3]} on {words[0]}; the faults of "
                         f"{which}, and only they, are unused")
                if words[3] == "bist":
                    population.append((words[0], words[1], words[2]))
        print(f"faults: {len(population)} of class bist in {FAULTS}")
    if not population:
        muxes = sorted(name.lstrip("\\") for name in cells
                       if MUX.search(name) and not name.lstrip("\\").startswith(SPARE))
        population = [(mux, pin, value) for mux in muxes for pin, value in LEGS]
        print(f"faults: {len(population)} on the memory legs of {len(muxes)} bypass muxes in {NETLIST}")
    if len(population) < SAMPLE or SAMPLE <= 0:
        fail(f"{len(population)} faults to draw from, SAMPLE is {SAMPLE}")
    return random.Random(int(SEED)).sample(population, SAMPLE)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def simulate(files, fault):
    command = os.environ.get("GATE_SIMULATOR", "")
    run_dir = WORK_DIR / f"run_{fault}"
    run_dir.mkdir(parents=True, exist_ok=True)
    run = command.format(files=files.resolve(), top=TOP, seed=SEED) + f" +test=bist +fault={fault}"
    if fault > 0:
        run += " +stop_after_read"
    log = run_dir / "simulation.log"
    start = time.monotonic()
    with log.open("w") as handle:
        process = subprocess.Popen(run, shell=True, stdout=handle, stderr=subprocess.STDOUT, cwd=run_dir,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            status = "timeout"
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    reads = [line for line in lines if line.startswith("BIST_FAIL_READ")]
    known = reads and re.fullmatch(r"[0-9a-f]+", reads[-1].split()[4])
    value = int(reads[-1].split()[4], 16) if known else None
    return {"fault": fault, "status": status, "seconds": seconds, "log": log, "lines": lines,
            "read": reads[-1] if reads else None, "value": value}


def main():
    start = time.monotonic()
    command = os.environ.get("GATE_SIMULATOR", "")
    if "{files}" not in command or "{top}" not in command:
        fail("GATE_SIMULATOR is not set to a command with {files} and {top}")
    if JOBS < 1:
        fail(f"JOBS is {JOBS}")
    if not NETLIST.is_file():
        fail(f"netlist {NETLIST} not found")
    if FAULTS and not Path(FAULTS).is_file():
        fail(f"fault list {FAULTS} not found")
    try:
        table, rows = edit_table()
    except EditTableError as error:
        fail(str(error))
    WORK_DIR.mkdir(parents=True, exist_ok=True)

    # A report left by an earlier run must never stand for this one
    REPORT.unlink(missing_ok=True)

    cells, _, _ = scan_shift.read_netlist(NETLIST)
    picked = draw_faults(cells, table, rows)
    netlist = WORK_DIR / "fault_netlist.v"
    problems = write_fault_netlist(NETLIST, netlist, [[fault] for fault in picked])
    for index, problem in sorted(problems.items()):
        print(f"NOT INJECTED fault {index + 1}: {' '.join(picked[index])}: {problem}")

    (WORK_DIR / "bist_faults_pkg.sv").write_text(
        "package bist_faults_pkg;\n"
        f"  localparam int FAULT_BITS = {len(picked)};\n"
        "endpackage\n")
    files = WORK_DIR / "files.f"
    models = scan_shift.write_models(WORK_DIR) + sorted(scan_shift.OWN_MODELS.glob("*.v"))
    sources = [netlist] + SOURCES + [WORK_DIR / "bist_faults_pkg.sv", TESTBENCH]
    files.write_text("".join(f"{Path(path).resolve()}\n" for path in models + sources))

    # Fault-free run
    good = simulate(files, 0)
    print(f"fault-free run: {good['seconds']:.0f} s, {good['read'] or 'no BIST fail register read'}")
    if good["status"] != 0 or "BENCH PASS" not in good["lines"] or good["value"] != 0:
        fail(f"the fault-free BIST run does not pass with the fail register at 0, see {good['log']}")

    # Faulty runs
    numbers = [index + 1 for index in range(len(picked)) if index not in problems]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(lambda number: simulate(files, number), numbers))

    rows = []
    caught = 0
    for index, fault in enumerate(picked):
        instance, pin, value = fault
        expected = fail_bit(instance)
        result = next((result for result in results if result["fault"] == index + 1), None)
        if index in problems:
            verdict, note = "missed", f"not injected: {problems[index]}"
        elif result["status"] == "timeout":
            verdict, note = "missed", f"no verdict in {TIMEOUT} s"
        elif result["read"] is None:
            verdict, note = "missed", f"no BIST fail register read (exit {result['status']})"
        elif result["value"] is None:
            verdict, note = "missed", "fail register read with unknown bits"
        elif result["value"] == 0:
            verdict, note = "missed", "fail register 0"
        else:
            verdict = "caught"
            bits = [bit for bit in range(32) if result["value"] >> bit & 1]
            note = f"fail register {result['value']:05x}, bits {','.join(map(str, bits))}"
            if expected is not None and expected not in bits:
                note += f", not the wrapper's bit {expected}"
        caught += verdict == "caught"
        seconds = f"{result['seconds']:6.0f} s" if result else "       -"
        rows.append(f"{index + 1:4d}  {verdict:6s}  {seconds}  {instance} {pin} {value}  {note}")

    missed = len(picked) - caught
    times = [result["seconds"] for result in results]
    report = [f"netlist {NETLIST}, sha256 {hashlib.sha256(NETLIST.read_bytes()).hexdigest()}",
              f"faults from {FAULTS or 'the netlist'}, sample {len(picked)}, seed {SEED}, {JOBS} runs side by side",
              f"fault-free run {good['seconds']:.0f} s, faulty runs {min(times, default=0):.0f} to "
              f"{max(times, default=0):.0f} s, total {time.monotonic() - start:.0f} s",
              "",
              "   #  result   time    fault  note"] + rows + [
              "",
              f"BIST_INJECTION injected {len(picked)} caught {caught} missed {missed}"]
    REPORT.parent.mkdir(parents=True, exist_ok=True)
    REPORT.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"report {REPORT}")
    if missed:
        fail(f"{missed} of {len(picked)} faults missed by the BIST")
    print("PASS")


if __name__ == "__main__":
    main()
