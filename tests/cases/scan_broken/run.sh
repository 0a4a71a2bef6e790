#!/bin/sh
# ============================================================================
# run.sh
# The scan shift test must fail on each broken netlist
# ============================================================================
# Run from the project's root on a stitched netlist, with GATE_SIMULATOR set.
good=${NETLIST:-build/ttu/final.v}
cases=${WORK_DIR:-build/ttu/scan_cases}

NETLIST=$good WORK_DIR=$cases python3 tests/cases/scan_broken/make_cases.py > /dev/null || exit 2

status=0
for name in si_open se_held si_logic unchained clock_tied spare_se_open; do
  if NETLIST=$cases/$name.v WORK_DIR=$cases/$name python3 tests/scan_shift/scan_shift.py > $cases/$name.log 2>&1; then
    echo "scan_broken: the test passed $name"
    status=1
  else
    echo "scan_broken: $name: $(tail -n 1 $cases/$name.log)"
  fi
done

# The added flip-flops must fail for their own fault, and in unchained the
# one without the spare prefix must be the one named.
grep -q '^FAIL: 1 flip-flops on no chain, first case_sdfh$' $cases/unchained.log ||
  { echo "scan_broken: unchained failed for another reason"; status=1; }
grep -q '^FAIL: 1 flip-flops with the clock pin tied or open' $cases/clock_tied.log ||
  { echo "scan_broken: clock_tied failed for another reason"; status=1; }
grep -q '^MISS: 1 spare scan flip-flops with SE not tied' $cases/spare_se_open.log ||
  { echo "scan_broken: spare_se_open failed for another reason"; status=1; }
exit $status
