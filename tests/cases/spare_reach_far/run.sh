#!/bin/sh
# ============================================================================
# run.sh
# The reach check must fail with spares missing, swapped or cut off
# ============================================================================
# Run from the project's root through make, which sets LEF_FILES, on a
# layout with spares. That layout must pass the check first.
good=${LAYOUT:-build/ttu/final.def}
cases=${CASE_DIR:-build/ttu/spare_reach_far}
mkdir -p $cases

if ! python3 scripts/check_spare_reach.py $good > $cases/good.log 2>&1; then
  echo "spare_reach_far: $good fails the check itself: $(tail -n 1 $cases/good.log)"
  exit 2
fi
echo "spare_reach_far: $(basename $good): $(tail -n 1 $cases/good.log)"

LAYOUT=$good CASE_DIR=$cases python3 tests/cases/spare_reach_far/make_cases.py > $cases/make.log 2>&1 || {
  cat $cases/make.log
  exit 2
}

status=0
for name in far no_gate swapped cut; do
  if python3 scripts/check_spare_reach.py $cases/$name.def > $cases/$name.log 2>&1; then
    echo "spare_reach_far: the check passed $name"
    status=1
  else
    echo "spare_reach_far: $name: $(tail -n 1 $cases/$name.log)"
  fi
done

# Each layout must fail for its own fault.
grep -q 'beyond [0-9.]* um' $cases/far.log ||
  { echo "spare_reach_far: far failed without a cell beyond reach"; status=1; }
grep -q 'no spare clock_gate' $cases/no_gate.log ||
  { echo "spare_reach_far: no_gate failed without naming the clock gate"; status=1; }
grep -q 'no spare scan_flop, flop.* master outside the cluster' $cases/swapped.log ||
  { echo "spare_reach_far: swapped failed without naming the swapped masters"; status=1; }
exit $status
