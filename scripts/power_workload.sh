#!/bin/bash
# ============================================================================
# power_workload.sh
# Power of the traffic test on the final layout
# ============================================================================
# Run from the project's root after a build, with GATE_SIMULATOR set by the
# make include in tools/ and PLATFORM_DIR or FLOW_HOME naming the kit:
#   scripts/power_workload.sh

set -euo pipefail

netlist=${NETLIST:-build/ttu/final.v}
layout=${LAYOUT:-build/ttu/final.def}
spef=${SPEF:-build/ttu/final.spef}
sdc=${SDC:-constraints/ttu_func.sdc}
work=${WORK_DIR:-build/ttu/power_workload}
seed=${SEED:-1}
threads=${THREADS:-8}

# The traffic run annotates every pin, since the dump holds the ports of
# every cell. A lower share means that the scope or the netlist does not
# match the layout. The bound leaves room for a few pins whose names the
# simulator and the timer spell differently.
bound=99.0        # percent of the pins of cells with Liberty

fail() {
  echo "power_workload: FAIL: $1"
  exit 1
}

start=$SECONDS
case ${GATE_SIMULATOR:-} in
  *{files}*{top}*) ;;
  *) fail "GATE_SIMULATOR is not set to a command with {files} and {top}" ;;
esac
for file in "$netlist" "$layout" "$spef" "$sdc"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Cell models are those of the scan shift test.
vcd=$work/traffic.vcd
files=$work/files.f
sim_log=$work/simulation.log
rm -f "$vcd"

NETLIST=$netlist WORK_DIR=$work python3 - <<'EOF' > "$files"
import os
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, "tests/scan_shift")
import scan_shift

models = scan_shift.write_models(Path(os.environ["WORK_DIR"]))
own = sorted(Path("tb/models").glob("*.v"))
sources = [Path(os.environ["NETLIST"]), Path("rtl/ttu_pkg.sv"), Path("model/ttu_model.sv"),
           Path("tb/ttu_tb.sv"), Path("tests/power_workload/power_workload_tb.sv")]
for path in models + own + sources:
    print(path.resolve())
EOF

command=${GATE_SIMULATOR//\{files\}/$files}
command=${command//\{top\}/power_workload_tb}
command=${command//\{seed\}/$seed}
status=0
$command +test=traffic +vcd="$vcd" > "$sim_log" 2>&1 || status=$?
sim_seconds=$((SECONDS - start))
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$sim_log"; then
  tail -n 20 "$sim_log"
  fail "the simulator failed (exit $status), see $sim_log"
fi
cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$sim_log")

[ -e "$vcd" ] || fail "activity file $vcd is missing"
[ -s "$vcd" ] || fail "activity file $vcd is empty"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
power_log=$work/power.log
status=0
LAYOUT=$layout SPEF=$spef SDC=$sdc CORNER=TT ACTIVITY=$vcd \
  openroad -no_init -threads "$threads" -exit scripts/power_breakdown.tcl > "$power_log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '^FAIL|Error' "$power_log" || tail -n 20 "$power_log"
  fail "the power run failed (exit $status), see $power_log"
fi

annotated=$(sed -n 's/^annotated \([0-9]*\) of \([0-9]*\) pins.*$/\1 \2/p' "$power_log")
table=$(sed -n '/^power, mW/,$p' "$power_log")
if [ -z "$annotated" ] || ! grep -qE '^total( +[0-9.]+){4}$' <<< "$table" \
     || ! grep -qE '^total with SRAM estimate +[0-9.]+$' <<< "$table"; then
  fail "no annotated share or power table in $power_log"
fi

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
echo "traffic test on $netlist, seed $seed, whole test of ${cycles:-unknown} cycles"
echo "$table"
echo

read -r pins_annotated pins_all <<< "$annotated"
share=$(awk -v annotated="$pins_annotated" -v all="$pins_all" 'BEGIN { printf "%.2f", 100.0 * annotated / all }')
echo "annotated share $share% of $pins_all pins, bound $bound%"
echo "simulation $sim_seconds s, total $((SECONDS - start)) s"
if awk -v share="$share" -v bound="$bound" 'BEGIN { exit !(share < bound) }'; then
  fail "annotated share $share% is under $bound%"
fi
echo "power_workload: PASS"
