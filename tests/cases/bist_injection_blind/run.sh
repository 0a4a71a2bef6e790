#!/bin/sh
# ============================================================================
# run.sh
# The BIST injection must count a fault it cannot see as missed
# ============================================================================
# Run from the project's root with GATE_SIMULATOR set. An observe register
# is held at 0 outside test mode, so its D input stuck at 0 changes nothing
# in the BIST run. The case takes two BIST runs on the netlist.
netlist=${NETLIST:-build/ttu/final.v}
work=${WORK_DIR:-build/ttu/bist_cases}

mkdir -p "$work"
register=$(grep -o -m 1 '\\[^ ]*\.observe\[0\]\$[^ ]*' "$netlist" | cut -c 2-)
[ -n "$register" ] || { echo "bist_injection_blind: no observe register in $netlist"; exit 2; }
echo "$register D 0 bist - memory_test" > "$work/faults.txt"
rm -f "$work/bist_injection.rpt"

if NETLIST=$netlist FAULTS=$work/faults.txt SAMPLE=1 SEED=1 JOBS=1 WORK_DIR=$work/run \
    REPORT=$work/bist_injection.rpt python3 tests/bist_faults/bist_faults.py > "$work/blind.log" 2>&1; then
  echo "bist_injection_blind: the injection passed with a fault that the BIST cannot see"
  exit 1
fi
if [ "$(tail -n 1 "$work/bist_injection.rpt" 2>/dev/null)" != "BIST_INJECTION injected 1 caught 0 missed 1" ]; then
  echo "bist_injection_blind: the injection failed for another reason, see $work/blind.log"
  exit 1
fi
echo "bist_injection_blind: $(grep -m 1 ' missed  ' "$work/bist_injection.rpt")"
