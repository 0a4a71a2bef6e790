#!/bin/sh
# ============================================================================
# run.sh
# Fault injection must fail on a fault its pattern does not detect
# ============================================================================
# Run from the project's root with GATE_SIMULATOR set. The case lists one
# fault that the generator proved untestable as detected by pattern 1.
patterns=${PATTERNS:-build/ttu/patterns/ttu.patterns}
faults=${FAULTS:-build/ttu/patterns/faults.txt}
netlist=${NETLIST:-build/ttu/final.v}
work=${WORK_DIR:-build/ttu/injection_cases}

mkdir -p "$work"
line=$(awk '$4 == "untestable" || $4 == "redundant" || $4 == "blocked" { print $1, $2, $3, "detected", 1, $6; exit }' "$faults")
[ -n "$line" ] || { echo "injection_missed: no untestable fault in $faults"; exit 2; }
echo "$line" > "$work/faults.txt"

if NETLIST=$netlist PATTERNS=$patterns FAULTS=$work/faults.txt SAMPLE=1 CHAIN_SAMPLE=0 TEST_LOGIC_SAMPLE=0 \
    WORK_DIR=$work python3 tests/patterns/patterns.py > "$work/injection_missed.log" 2>&1; then
  echo "injection_missed: the injection passed with a fault that pattern 1 cannot detect"
  exit 1
fi
if ! grep -q "^detected    injected    1  caught    0  missed    1$" "$work/injection_missed.log"; then
  echo "injection_missed: the injection failed for another reason, see $work/injection_missed.log"
  exit 1
fi
echo "injection_missed: $(grep -m 1 '^MISSED' "$work/injection_missed.log")"
