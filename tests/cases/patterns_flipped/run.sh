#!/bin/sh
# ============================================================================
# run.sh
# The pattern bench must fail on a flipped expected bit
# ============================================================================
# Run from the project's root with GATE_SIMULATOR set.
good=${PATTERNS:-build/ttu/patterns/ttu.patterns}
netlist=${NETLIST:-build/ttu/final.v}
cases=${WORK_DIR:-build/ttu/pattern_cases}

first=$(PATTERNS=$good WORK_DIR=$cases python3 tests/cases/patterns_flipped/make_cases.py) || exit 2

if ! NETLIST=$netlist PATTERNS=$good FAULTS= FIRST=$first COUNT=1 WORK_DIR=$cases/good \
    python3 tests/patterns/patterns.py > $cases/good.log 2>&1; then
  echo "patterns_flipped: the bench fails the good file at pattern $first, see $cases/good.log"
  exit 2
fi

status=0
for name in unload_flipped measure_flipped; do
  if NETLIST=$netlist PATTERNS=$cases/$name.patterns FAULTS= FIRST=$first COUNT=1 WORK_DIR=$cases/$name \
      python3 tests/patterns/patterns.py > $cases/$name.log 2>&1; then
    echo "patterns_flipped: the bench passed $name"
    status=1
  elif ! grep -q "^SUMMARY .* mismatches 1 " $cases/$name.log; then
    echo "patterns_flipped: $name failed for another reason, see $cases/$name.log"
    status=1
  else
    echo "patterns_flipped: $name: $(grep -m 1 '^MISMATCH' $cases/$name.log)"
  fi
done
exit $status
