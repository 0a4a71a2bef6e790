#!/bin/sh
# ============================================================================
# run.sh
# The mutant run must fail on a mutant that survives
# ============================================================================
# Run from the project's root with GATE_SIMULATOR set. The mutant ties the
# test_mode input of one observe register's gate to 1, which test_mode
# holds in every capture, so no pattern can show it.
patterns=${PATTERNS:-build/ttu/patterns/ttu.patterns}
netlist=${NETLIST:-build/ttu/final.v}
work=${WORK_DIR:-build/ttu/mutant_cases}
count=${COUNT:-20}

mkdir -p "$work"
if NETLIST=$netlist PATTERNS=$patterns FIRST=0 COUNT=$count WORK_DIR=$work MUTANTS=observe_test_mode_1 \
    MUTANT_WRAPPERS="g_lane[0].g_used.u_lane.g_type[0].u_table.u_subtable_0" \
    python3 tests/patterns/mutants.py > "$work/survivor.log" 2>&1; then
  echo "mutant_survives: the run passed with a mutant that no pattern can show"
  exit 1
fi
if ! grep -q "^MUTANTS 1 caught 0 survived 1$" "$work/survivor.log"; then
  echo "mutant_survives: the run failed for another reason, see $work/survivor.log"
  exit 1
fi
echo "mutant_survives: $(grep -m 1 '^SURVIVED' "$work/survivor.log")"
