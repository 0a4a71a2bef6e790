#!/bin/sh
# ============================================================================
# run.sh
# The scan shift test must fail on a cut, a held flip-flop and a tapped input
# ============================================================================
# Run from the project's root on a stitched netlist, with GATE_SIMULATOR set.
good=${NETLIST:-build/ttu/final.v}
cases=${WORK_DIR:-build/ttu/scan_cases}

NETLIST=$good WORK_DIR=$cases python3 tests/cases/scan_broken/make_cases.py > /dev/null || exit 2

status=0
for name in si_open se_held si_logic; do
  if NETLIST=$cases/$name.v WORK_DIR=$cases/$name python3 tests/scan_shift/scan_shift.py > $cases/$name.log 2>&1; then
    echo "scan_broken: the test passed $name"
    status=1
  else
    echo "scan_broken: $name: $(tail -n 1 $cases/$name.log)"
  fi
done
exit $status
