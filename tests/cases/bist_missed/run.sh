#!/bin/sh
# ============================================================================
# run.sh
# A missed BIST fault must take the bist class out of the bound
# ============================================================================
# Run from the project's root. The report in this folder gives 94.42%
# without the bist class and 99.49% with it, so a bound of 98% passes only
# when the bist class counts.
here=tests/cases/bist_missed
work=${WORK_DIR:-build/ttu/coverage_cases}
mkdir -p "$work"
echo "BIST_INJECTION injected 40 caught 40 missed 0" > "$work/bist_caught.txt"
echo "BIST_INJECTION injected 40 caught 39 missed 1" > "$work/bist_missed.txt"
echo "BIST_INJECTION injected 0 caught 0 missed 0" > "$work/bist_none.txt"

if ! python3 scripts/check_coverage.py $here/coverage.rpt 98 "$work/bist_caught.txt" > "$work/caught.log" 2>&1; then
  echo "bist_missed: the bound fails with every sampled fault caught, see $work/caught.log"
  exit 2
fi

status=0
for name in bist_missed bist_none; do
  if python3 scripts/check_coverage.py $here/coverage.rpt 98 "$work/$name.txt" > "$work/$name.log" 2>&1; then
    echo "bist_missed: $name passed"
    status=1
  elif ! grep -q "bound 98.00% on the test coverage$" "$work/$name.log"; then
    echo "bist_missed: $name failed for another reason, see $work/$name.log"
    status=1
  else
    echo "bist_missed: $name: $(tail -n 1 $work/$name.log)"
  fi
done
exit $status
